#!/usr/bin/env python3
"""Compare the flag-clear change's DEF with the released one."""

import argparse
import re
import sys
from collections import defaultdict

PLACED = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
POINT_OR_NUMBER = re.compile(r"^(\(|\)|\*|-?\d+)$")


def sections(path):
    """Text of each DEF section by name, with statements joined on one line each."""
    found = defaultdict(list)
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "FILLS", "PINS", "VIAS", "BLOCKAGES"):
                    name = words[0]
                elif words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                    found["HEADER"].append(" ".join(words))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[name].append(" ".join(statement))
                statement = []
    return found


def components(statements):
    cells = {}
    for text in statements:
        match = PLACED.match(text)
        if match:
            name, master, _, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
        else:
            words = text.split()
            cells[words[1]] = (words[2], None, None, None)
    return cells


def via_layers(statements, lef_paths):
    """Cut layer of every via, from the DEF's own vias and the technology LEF."""
    layers = {}
    for text in statements:
        words = text.split()
        name = words[1]
        cuts = [word for word in words if re.match(r"^(Top)?Via\d$", word)]
        if cuts:
            layers[name] = cuts[0]
    for path in lef_paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    via = words[1]
                elif via and len(words) >= 2 and words[0] == "LAYER" and re.match(r"^(Top)?Via\d$", words[1]):
                    layers.setdefault(via, words[1])
                elif via and words[:1] == ["END"] and words[1:2] == [via]:
                    via = None
    return layers


def routes(statements, vias):
    """Pieces of each net's routing by layer: wires and patches by their metal, vias by their cut."""
    nets = {}
    for text in statements:
        words = text.split()
        name = words[1]
        pieces = defaultdict(set)
        start = None
        for keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if keyword in words:
                start = words.index(keyword)
                break
        if start is not None:
            body = " ".join(words[start + 1:]).split(" + ")[0].rstrip(" ;")
            for piece in body.split(" NEW "):
                tokens = piece.split()
                if not tokens:
                    continue
                # A piece that ends in a via starts on the via's lower metal, which holds only its enclosure
                cuts = [token for token in tokens[1:]
                        if not POINT_OR_NUMBER.match(token) and token not in ("RECT", "MASK", "VIRTUAL")]
                for cut in cuts:
                    pieces[vias.get(cut, f"via {cut}")].add(piece)
                if not cuts or sum(1 for token in tokens if token == "(") > 1:
                    pieces[tokens[0]].add(piece)
        nets[name] = pieces
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released DEF")
    parser.add_argument("--changed", required=True, help="changed DEF")
    parser.add_argument("--above", help="list the nets that changed on each layer above this one")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for the vias' cut layers")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"routes: reading {args.released}", flush=True)
    released = sections(args.released)
    print(f"routes: reading {args.changed}", flush=True)
    trial = sections(args.changed)
    vias = via_layers(released["VIAS"] + trial["VIAS"], args.lef)

    # Cells
    before = components(released["COMPONENTS"])
    after = components(trial["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    fill = sum(1 for master, *_ in after.values() if master.startswith("sg13g2_fill"))

    # Nets and the layers whose wires or vias changed
    routes_before = routes(released["NETS"], vias)
    routes_after = routes(trial["NETS"], vias)
    rerouted = []
    layers = defaultdict(int)
    for name in sorted(set(routes_before) | set(routes_after)):
        old = routes_before.get(name, {})
        new = routes_after.get(name, {})
        touched = [layer for layer in set(old) | set(new) if old.get(layer, set()) != new.get(layer, set())]
        if touched:
            rerouted.append((name, sorted(touched)))
            for layer in touched:
                layers[layer] += 1

    unchanged = {
        section: released[section] == trial[section]
        for section in ("SPECIALNETS", "FILLS", "PINS", "BLOCKAGES", "HEADER")
    }

    lines = [
        f"released {args.released}",
        f"changed {args.changed}",
        f"cells {len(before)} {len(after)}",
        f"fill_cells {fill}",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"nets_rerouted {len(rerouted)}",
    ]
    lines += [f"layer {layer} {count}" for layer, count in sorted(layers.items())]
    lines += [f"unchanged {section} {'yes' if same else 'no'}" for section, same in unchanged.items()]
    if args.above:
        order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                 "TopMetal1", "TopVia2", "TopMetal2"]
        upper = order[order.index(args.above) + 1:]
        for layer in upper:
            names = [name for name, touched in rerouted if layer in touched]
            if names:
                lines.append(f"changed on {layer} {len(names)}: {' '.join(names)}")
    lines += [f"net {name} {' '.join(touched)}" for name, touched in rerouted]
    lines += [f"added {name}" for name in added] + [f"removed {name}" for name in removed]
    lines += [f"resized {name}" for name in resized] + [f"moved {name}" for name in moved]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith(("net ", "added ", "removed ", "resized ", "moved ")):
            print(f"routes: {line}")

    # A metal-only change adds, removes, resizes and moves nothing, and leaves the held layers alone
    failures = []
    for figure, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {figure}, such as {names[0]}")
    failures += [f"{section} changed" for section, same in unchanged.items() if not same]
    failures += [f"{layers[layer]} nets changed on held layer {layer}" for layer in args.held if layers.get(layer)]
    if not rerouted:
        failures.append("no net changed")
    if failures:
        print(f"routes: FAIL {'; '.join(failures)}")
        return 1
    print("routes: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
