#!/usr/bin/env python3
# Spare cell check and list

import argparse
import csv
import fnmatch
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
FREE_PINS = {"CLK", "RESET_B", "SCE", "SCD"}
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
SRAM_DIR = os.environ.get("SRAM_DIR", "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram")


class Unreadable(Exception):
    pass


def say(text):
    print(f"spares: {text}", flush=True)


# Split a Tcl list: words, brace groups and quoted strings
def tcl_split(text):
    items = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return items
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                raise Unreadable(f"unbalanced braces in {text[:60]!r}")
            items.append(text[start:index - 1])
        elif text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise Unreadable(f"unbalanced quote in {text[:60]!r}")
            items.append(text[index + 1:end])
            index = end + 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                if text[index] in '{}"':
                    raise Unreadable(f"stray {text[index]} in {text[:60]!r}")
                index += 1
            items.append(text[start:index])


# Read the level's spare settings and macro LEFs by sourcing its setup in tclsh
def read_settings(level, build):
    setup = ROOT / "flow" / level / "setup.tcl"
    if not setup.is_file():
        raise Unreadable(f"no settings {setup}")
    script = f"""
        namespace eval flow {{ variable root {{{ROOT}}}; variable build {{{Path(build).resolve() / level}}} }}
        if {{![info exists ::env(SRAM_DIR)]}} {{ set ::env(SRAM_DIR) {{{SRAM_DIR}}} }}
        source {{{setup}}}
        set spare(macro_lefs) $design(macro_lefs)
        puts [array get spare]
    """
    run = subprocess.run([os.environ.get("TCLSH", "tclsh")], input=script, capture_output=True, text=True,
                         timeout=60)
    if run.returncode:
        raise Unreadable(f"tclsh could not read {setup}: {run.stderr.strip()}")
    pairs = tcl_split(run.stdout)
    settings = dict(zip(pairs[0::2], pairs[1::2]))
    for key in ("prefix", "rows", "odd", "targets", "bound", "distance", "exempt", "macro_lefs"):
        if key not in settings:
            raise Unreadable(f"{setup} sets no spare({key})")
    targets = tcl_split(settings["targets"])
    exempt = tcl_split(settings["exempt"])
    if len(targets) % 2 or len(exempt) % 3:
        raise Unreadable("spare(targets) or spare(exempt) is malformed")
    if settings["distance"] not in ("manhattan", "euclidean"):
        raise Unreadable(f"spare(distance) is {settings['distance']}, not manhattan or euclidean")

    # Cells of an even and an odd cluster by name, with master and tie net
    odd = tcl_split(settings["odd"])
    odd = {odd[i]: tcl_split(odd[i + 1]) for i in range(0, len(odd), 2)}
    cells = {"even": {}, "odd": {}}
    for row in tcl_split(settings["rows"]):
        words = tcl_split(row)
        if not words or len(words) % 3:
            raise Unreadable(f"spare(rows) has a malformed row: {row}")
        for name, master, tie in zip(words[0::3], words[1::3], words[2::3]):
            if name in cells["even"]:
                raise Unreadable(f"spare(rows) names {name} twice")
            cells["even"][name] = (master, tie)
            if name in odd:
                if len(odd[name]) != 3:
                    raise Unreadable(f"spare(odd) is malformed for {name}")
                name, master, tie = odd[name]
            cells["odd"][name] = (master, tie)
    region_targets = tcl_split(settings.get("region_targets", ""))

    regions = []
    for name, region, reason in zip(exempt[0::3], exempt[1::3], exempt[2::3]):
        if region not in ("blockages", "soft_blockages"):
            region = [float(value) for value in tcl_split(region)]
            if len(region) != 4:
                raise Unreadable(f"exempt region {name} is not a box")
        regions.append((name, region, " ".join(reason.split())))
    return {
        "prefix": settings["prefix"],
        "cells": cells,
        "targets": {targets[i]: int(targets[i + 1]) for i in range(0, len(targets), 2)},
        "bound": float(settings["bound"]),
        "share": float(settings.get("share", 0)),
        "region": tcl_split(settings.get("region", "")),
        "region_targets": {region_targets[i]: int(region_targets[i + 1]) for i in range(0, len(region_targets), 2)},
        "distance": settings["distance"],
        "tie_fanout": int(settings.get("tie_fanout", 8)),
        "exempt": regions,
        "lefs": [PLATFORM_DIR / "lef" / "sg13g2_tech.lef", PLATFORM_DIR / "lef" / "sg13g2_stdcell.lef"]
        + [Path(file) for file in tcl_split(settings["macro_lefs"])],
    }


# Read macro sizes, classes and pin directions from LEF files
def read_lefs(files):
    macros = {}
    for file in files:
        macro = None
        pin = None
        with open(file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macros.get(words[1]) is macro:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            raise Unreadable(f"LEF macro {name} has no size or class")
    return macros


# Statements of a DEF section, as token lists
def statements(tokens, start):
    statement = []
    for index in range(start, len(tokens)):
        token = tokens[index]
        if token == "END" and not statement:
            return
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    raise Unreadable("section not closed")


# Read components, blockages and net connections of a DEF
def read_def(file, macros):
    if not Path(file).is_file():
        raise Unreadable(f"no DEF {file}")
    with open(file) as handle:
        tokens = handle.read().split()
    sections = {}
    for index, token in enumerate(tokens):
        if token in ("COMPONENTS", "BLOCKAGES", "NETS") and tokens[index - 1] != "END" and tokens[index + 2] == ";":
            sections[token] = index + 3
        elif token == "UNITS" and tokens[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            sections["UNITS"] = int(tokens[index + 3])
    for name in ("UNITS", "COMPONENTS", "NETS"):
        if name not in sections:
            raise Unreadable(f"{file}: no {name} section")
    units = sections["UNITS"]
    components = {}
    for statement in statements(tokens, sections["COMPONENTS"]):
        if statement[0] != "-" or len(statement) < 4:
            raise Unreadable(f"{file}: unparsed component {' '.join(statement[:8])}")
        name, master = statement[1].replace("\\", ""), statement[2]
        if master not in macros:
            raise Unreadable(f"{file}: {name} is a {master}, which no LEF gives")
        states = [token for token in statement if token in ("PLACED", "FIXED", "COVER", "UNPLACED")]
        if len(states) != 1 or states[0] == "UNPLACED":
            raise Unreadable(f"{file}: {name} is not placed")
        status = states[0]
        place = statement.index(status) + 1
        if statement[place] != "(" or statement[place + 3] != ")":
            raise Unreadable(f"{file}: unparsed place of {name}")
        components[name] = {
            "master": master, "status": status, "orient": statement[place + 4],
            "x": int(statement[place + 1]) / units, "y": int(statement[place + 2]) / units,
        }
    blockages = []
    if "BLOCKAGES" in sections:
        for statement in statements(tokens, sections["BLOCKAGES"]):
            if "PLACEMENT" not in statement:
                continue
            if "RECT" not in statement:
                raise Unreadable(f"{file}: unparsed blockage {' '.join(statement)}")
            rect = statement.index("RECT")
            values = [statement[rect + i] for i in (2, 3, 6, 7)]
            blockages.append((tuple(int(value) / units for value in values), "SOFT" in statement))
    nets = {}
    pins = {}
    for statement in statements(tokens, sections["NETS"]):
        if statement[0] != "-":
            raise Unreadable(f"{file}: unparsed net {' '.join(statement[:8])}")
        name = statement[1].replace("\\", "")
        members = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            if statement[index + 3] != ")":
                raise Unreadable(f"{file}: unparsed connection of net {name}")
            inst = statement[index + 1].replace("\\", "")
            members.append((inst, statement[index + 2]))
            if inst != "PIN":
                pins[(inst, statement[index + 2])] = name
            index += 4
        if index < len(statement) and statement[index] not in ("+", ";"):
            raise Unreadable(f"{file}: unparsed net {name} at {statement[index]}")
        nets[name] = members
    return {"components": components, "blockages": blockages, "nets": nets, "pins": pins}


# Box of a component in microns
def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def centre(component, macros):
    x1, y1, x2, y2 = box(component, macros)
    return (x1 + x2) / 2, (y1 + y2) / 2


def inside(point, region):
    return region[0] <= point[0] <= region[2] and region[1] <= point[1] <= region[3]


# The spares of a layout, with their cluster, place in the cluster and role
def spare_cells(layout, settings, macros):
    pattern = re.compile(re.escape(settings["prefix"]) + r"(\d+_\d+)_(\w+)$")
    spares = {}
    for name, component in layout["components"].items():
        if not name.startswith(settings["prefix"]):
            continue
        match = pattern.match(name)
        if not match:
            raise Unreadable(f"spare {name} is no cell of a cluster")
        column, row = (int(value) for value in match.group(1).split("_"))
        variant = settings["cells"]["odd" if (column + row) % 2 else "even"]
        if match.group(2) not in variant:
            raise Unreadable(f"spare {name} is no cell of a cluster")
        master, tie = variant[match.group(2)]
        if master in TIES:
            role = "tie"
        elif "CLK" in macros[component["master"]]["pins"]:
            role = "flop"
        elif macros[component["master"]]["class"] == "CORE ANTENNACELL":
            role = "diode"
        else:
            role = "gate"
        spares[name] = dict(component, cluster=match.group(1), cell=match.group(2), tie=tie, role=role,
                            variant=variant)
    return spares


# Net of a pin, or None where the pin is open or alone on its net
def pin_net(layout, inst, pin):
    net = layout["pins"].get((inst, pin))
    return net if net is not None and len(layout["nets"][net]) > 1 else None


# Read a change's list of used spare pins, as master and net by instance and pin
def read_used(file):
    if not Path(file).is_file():
        raise Unreadable(f"no used list {file}")
    used = {}
    with open(file, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["instance", "master", "pin", "net"]:
            raise Unreadable(f"{file}: header {header}, not instance,master,pin,net")
        for row in reader:
            if len(row) != 4 or not all(row):
                raise Unreadable(f"{file}: unparsed row {row}")
            inst, master, pin, net = (value.replace("\\", "") for value in row)
            if (inst, pin) in used:
                raise Unreadable(f"{file}: {inst}/{pin} listed twice")
            used[(inst, pin)] = (master, net)
    return used


# Rows of a used list that name no spare pin, and listed pins that are not on their listed net
def used_faults(used, layout, spares, macros):
    rows = []
    pins = []
    for (inst, pin), (master, net) in sorted(used.items()):
        if inst not in spares:
            rows.append(f"{inst} is no spare")
        elif master != spares[inst]["master"]:
            rows.append(f"{inst} is a {spares[inst]['master']}, listed as {master}")
        elif macros[master]["pins"].get(pin, {"use": "POWER"})["use"] in ("POWER", "GROUND"):
            rows.append(f"{master} has no signal pin {pin}")
        elif pin_net(layout, inst, pin) != net:
            pins.append(f"{inst}/{pin} is on {pin_net(layout, inst, pin) or 'no net'}, listed on {net}")
    return rows, pins


# Loads at the far end of a flip-flop's Q, through repair buffers and inverters
def q_loads(layout, name):
    found = []
    queue = [(pin_net(layout, name, "Q"), name)]
    while queue:
        net, driver = queue.pop()
        for inst, pin in layout["nets"].get(net, []) if net else []:
            if inst == driver:
                continue
            master = layout["components"][inst]["master"] if inst != "PIN" else ""
            if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                queue.append((pin_net(layout, inst, "X"), inst))
            elif master.startswith("sg13g2_inv") and pin == "A":
                queue.append((pin_net(layout, inst, "Y"), inst))
            else:
                found.append((inst, pin))
    return found


def scan_load(layout, inst, pin):
    if pin == "SCD":
        return True
    return inst != "PIN" and pin == "D" and layout["components"][inst]["master"].startswith("sg13g2_dll")


# Tie nets of a spare, and faults in its connections
# Each tie drives exactly the inputs of its own cluster that the settings give it, gates drive nothing, and
# a flip-flop has its clock, reset, scan enable, scan input and output connected. Pins in a change's used list
# are left to that list, and a tie in the list may drive more than its own cluster's inputs.
def connections(name, spare, layout, macros, spares, settings, used=None):
    prefix = f"{settings['prefix']}{spare['cluster']}_"
    nets = []
    faults = []
    if spare["role"] == "tie":
        net = pin_net(layout, name, TIES[spare["master"]])
        expected = {(prefix + cell, pin) for cell, (master, tie) in spare["variant"].items()
                    if tie == spare["tie"] and master not in TIES
                    for pin, info in macros[master]["pins"].items()
                    if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and pin not in FREE_PINS}
        if net is None:
            # A change may take every input that a tie held, and the tie then drives nothing
            if used and expected and all(key in used for key in expected):
                return nets, []
            return nets, [f"{name} drives nothing"]
        loads = {member for member in layout["nets"][net] if member[0] != name}
        if len(loads) > settings["tie_fanout"]:
            faults.append(f"tie net {net} has {len(loads)} loads, more than {settings['tie_fanout']}")
        if used:
            expected = {key for key in expected if key not in used}
            expected |= {key for key, (_, listed) in used.items() if listed == net and key[0] != name}
            if (name, TIES[spare["master"]]) in used:
                expected |= loads
        if loads != expected:
            extra = sorted(loads - expected)[:2]
            lost = sorted(expected - loads)[:2]
            faults.append(f"tie net {net} of {name} differs from the settings: extra {extra}, missing {lost}")
        return [net], faults
    for pin, info in macros[spare["master"]]["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if used and (name, pin) in used:
            continue
        net = pin_net(layout, name, pin)
        if spare["role"] == "flop" and pin in FREE_PINS | {"Q"}:
            if net is None:
                faults.append(f"{name}/{pin} is open")
            elif pin == "Q" and used is not None:
                loads = [f"{inst}/{load}" for inst, load in q_loads(layout, name) if not scan_load(layout, inst, load)]
                if loads:
                    faults.append(f"{name}/Q drives {' '.join(loads[:2])} beside its scan link")
        elif info["direction"] == "OUTPUT":
            if net is not None:
                faults.append(f"{name}/{pin} is on net {net}")
        elif net is None:
            faults.append(f"{name}/{pin} is open")
        else:
            driver = [inst for inst, _ in layout["nets"][net]
                      if inst in spares and spares[inst]["role"] == "tie" and inst.startswith(prefix)
                      and spares[inst]["tie"] == spare["tie"]]
            if not driver:
                faults.append(f"{name}/{pin} is on {net}, not on tie {spare['tie']} of its cluster")
            nets.append(net)
    return sorted(set(nets)), faults


class Results:
    def __init__(self):
        self.failures = 0

    def record(self, ok, name, detail):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def check(args, macros, settings):
    results = Results()
    layout = read_def(args.layout, macros)
    placed = read_def(args.placed, macros)
    spares = spare_cells(layout, settings, macros)
    placed_spares = spare_cells(placed, settings, macros)
    say(f"{len(spares)} spares and ties in {args.layout}, {len(placed_spares)} in {args.placed}")
    used = read_used(args.used) if args.used else None
    taken = {inst for inst, _ in used or {} if inst in spares}

    # Counts by kind, and whole clusters
    counts = {}
    for spare in spares.values():
        counts[spare["master"]] = counts.get(spare["master"], 0) + 1
    for master, target in sorted(settings["targets"].items()):
        count = counts.get(master, 0)
        results.record(count >= target, f"count.{master}", f"{count} against a target of {target}")
    unplanned = sorted(set(counts) - set(settings["targets"]))
    results.record(not unplanned, "count.kinds", f"{len(counts)} kinds, unplanned: {', '.join(unplanned) or 'none'}")
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], {})[spare["cell"]] = spare
    partial = sorted(cluster for cluster, cells in clusters.items()
                     if set(cells) != set(next(iter(cells.values()))["variant"]))
    wrong = sorted(name for name, spare in spares.items() if spare["master"] != spare["variant"][spare["cell"]][0])
    results.record(bool(clusters) and not partial and not wrong, "count.clusters",
                   f"{len(clusters)} clusters of {len(settings['cells']['even'])} cells, {len(partial)} incomplete "
                   f"{' '.join(partial[:3])}, {len(wrong)} cells of another master {' '.join(wrong[:3])}")
    if settings["share"]:
        placed_cells = sum(1 for component in layout["components"].values()
                           if macros[component["master"]]["class"] == "CORE")
        gates = sum(spare["role"] in ("gate", "flop") for spare in spares.values())
        results.record(gates >= settings["share"] * placed_cells, "count.share",
                       f"{gates} spare gates and flip-flops, {100.0 * gates / max(placed_cells, 1):.2f}% of "
                       f"{placed_cells} placed cells, target {100 * settings['share']:.1f}%")

    # Distance from every standard cell outside the exempt regions to the nearest cluster's centre
    centres = []
    for cells in clusters.values():
        boxes = [box(spare, macros) for spare in cells.values()]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    exempt = {name: 0 for name, _, _ in settings["exempt"]}
    worst = (0.0, None, None)
    measured = 0
    for name, component in layout["components"].items():
        master = macros[component["master"]]
        if name in spares or not master["class"].startswith("CORE") or master["class"] == "CORE SPACER":
            continue
        point = centre(component, macros)
        region = None
        for region_name, area, _ in settings["exempt"]:
            if area == "blockages":
                areas = [rect for rect, soft in layout["blockages"]]
            elif area == "soft_blockages":
                areas = [rect for rect, soft in layout["blockages"] if soft]
            else:
                areas = [area]
            if any(inside(point, rect) for rect in areas):
                region = region_name
                break
        if region:
            exempt[region] += 1
            continue
        measured += 1
        if not centres:
            continue
        if settings["distance"] == "manhattan":
            nearest = min(abs(point[0] - x) + abs(point[1] - y) for x, y in centres)
        else:
            nearest = min(math.hypot(point[0] - x, point[1] - y) for x, y in centres)
        if nearest > worst[0]:
            worst = (nearest, name, point)
    detail = f"{measured} cells, largest {settings['distance']} distance to a cluster {worst[0]:.1f} um"
    if worst[1]:
        detail += f" at {worst[1]} ({worst[2][0]:.1f}, {worst[2][1]:.1f})"
    results.record(measured > 0 and bool(centres) and worst[0] <= settings["bound"], "distance",
                   f"{detail}, bound {settings['bound']:.1f} um")
    for name, area, reason in settings["exempt"]:
        say(f"exempt {name}: {exempt[name]} cells not measured ({reason})")

    # Scan links of each spare flip-flop, in and out, through repair buffers and inverter pairs
    # A spare flip-flop must add no scan link longer than the longest that the stitch makes between the
    # block's own registers (at a band's turn, across a bank or to a chain's end). Clusters in parts of the
    # spine with no register near them can't be linked more closely than that.
    def following(name):
        return [inst for inst, pin in q_loads(layout, name) if scan_load(layout, inst, pin)]

    def preceding(name):
        net = layout["pins"].get((name, "SCD"))
        for _ in range(64):
            drivers = [(inst, pin) for inst, pin in layout["nets"].get(net, []) if inst not in ("PIN", name)
                       and pin in ("Q", "X", "Y")]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if pin == "Q":
                return inst
            net = layout["pins"].get((inst, "A"))
        return None

    def length(first, second):
        one = centre(layout["components"][first], macros)
        other = centre(layout["components"][second], macros)
        return abs(one[0] - other[0]) + abs(one[1] - other[1])

    own = (0.0, None)
    for inst, component in layout["components"].items():
        if inst in spares or not re.match(r"sg13g2_sdfrbp", component["master"]):
            continue
        before = preceding(inst)
        if before and before not in spares and re.match(r"sg13g2_sdfrbp", layout["components"][before]["master"]):
            own = max(own, (length(before, inst), f"{before} to {inst}"))
    if own[1] is None:
        results.record(False, "scan_link", "no scan link between two of the block's own registers found")

    longest = (0.0, None)
    unlinked = []
    for name, spare in spares.items():
        if spare["role"] != "flop":
            continue
        before = preceding(name)
        after = following(name)
        if before is None or not after:
            unlinked.append(name)
            continue
        for inst in [before] + after:
            longest = max(longest, (length(inst, name), f"{inst} and {name}"))
    results.record(not unlinked, "scan_link.linked",
                   f"{len(unlinked)} spare flip-flops without a scan link in and out {' '.join(unlinked[:5])}")
    if own[1] and longest[1]:
        results.record(longest[0] <= own[0], "scan_link",
                       f"longest spare scan link {longest[0]:.1f} um ({longest[1]}), longest between the block's "
                       f"own registers {own[0]:.1f} um ({own[1]})")

    # Clusters within the bound of a region, which must hold the region's targets
    if settings["region"]:
        boxes = [box(component, macros) for name, component in layout["components"].items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["region"])]
        if not boxes:
            raise Unreadable(f"no cell matches {' '.join(settings['region'])}")
        x1, y1 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x2, y2 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        held = {}
        held_used = {}
        reached = 0
        for cluster, (x, y) in zip(clusters, centres):
            if max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2) > settings["bound"]:
                continue
            reached += 1
            for cell, spare in clusters[cluster].items():
                held[spare["master"]] = held.get(spare["master"], 0) + 1
                if f"{settings['prefix']}{cluster}_{cell}" in taken:
                    held_used[spare["master"]] = held_used.get(spare["master"], 0) + 1
        short = [f"{master} {held.get(master, 0)} of {target}" for master, target in settings["region_targets"].items()
                 if held.get(master, 0) < target]
        results.record(not short, "region", f"{reached} clusters within {settings['bound']:.0f} um of "
                       f"x {x1:.0f}..{x2:.0f}, y {y1:.0f}..{y2:.0f}; short: {', '.join(short) or 'none'}")

        # Report the region's spares less those that the change uses
        if used is not None:
            left = {master: count - held_used.get(master, 0) for master, count in held.items()}
            short = [f"{master} {left.get(master, 0)} of {target}"
                     for master, target in settings["region_targets"].items() if left.get(master, 0) < target]
            say(f"region without the {sum(held_used.values())} used spares in it: the rule "
                f"{'no longer holds, short: ' + ', '.join(short) if short else 'still holds'}")

    # Used pins: each row names a spare's pin, on exactly the listed net
    if used is not None:
        rows, pins = used_faults(used, layout, spares, macros)
        results.record(not rows, "used.list", f"{len(used)} pins of {len({inst for inst, _ in used})} cells listed, "
                       f"{len(rows)} rows that name no spare pin {'; '.join(rows[:3])}")
        results.record(not pins, "used.pins", f"{len(pins)} not on their listed net {'; '.join(pins[:3])}")

    # Connections: ties drive what the settings give them, outputs of gates and diodes open
    faults = []
    for name, spare in sorted(spares.items()):
        faults.extend(connections(name, spare, layout, macros, spares, settings, used)[1])
    results.record(not faults, "ties", f"{len(faults)} faults {'; '.join(faults[:3])}")

    # Report the spares used and left by kind
    if used is not None:
        for master, target in sorted(settings["targets"].items()):
            count = sum(spares[inst]["master"] == master for inst in taken)
            say(f"{master}: {count} used, {counts.get(master, 0) - count} left of {target} planned")

    # Unchanged since placement: every spare's master, and the place of every fixed one
    missing = sorted(set(placed_spares) - set(spares))
    added = sorted(set(spares) - set(placed_spares))
    resized = sorted(name for name in placed_spares if name in spares
                     and spares[name]["master"] != placed_spares[name]["master"])
    moved = sorted(name for name, spare in placed_spares.items() if name in spares
                   and any(spares[name][key] != spare[key] for key in ("x", "y", "orient")))
    moved_gates = [name for name in moved if spares[name]["role"] != "flop"]
    results.record(bool(placed_spares) and not missing and not added, "placed.names",
                   f"{len(placed_spares)} at placement, {len(missing)} missing {' '.join(missing[:3])}, "
                   f"{len(added)} new {' '.join(added[:3])}")
    results.record(not resized, "placed.masters", f"{len(resized)} changed {' '.join(resized[:3])}")
    results.record(not moved_gates, "placed.fixed",
                   f"{len(moved_gates)} gates, diodes or ties moved {' '.join(moved_gates[:3])}; "
                   f"{len(moved) - len(moved_gates)} flip-flops moved")
    return results.failures


def write_list(args, macros, settings):
    used = read_used(args.used) if args.used else None
    layout = read_def(args.layout, macros)
    spares = spare_cells(layout, settings, macros)
    if not spares:
        raise Unreadable(f"no spare in {args.layout}")
    if used is not None:
        faults = sum(used_faults(used, layout, spares, macros), [])
        if faults:
            raise Unreadable(faults[0])
    rows = []
    for name, spare in sorted(spares.items()):
        nets, faults = connections(name, spare, layout, macros, spares, settings, used)
        if faults:
            raise Unreadable(faults[0])
        rows.append([name, spare["master"], spare["role"], spare["cluster"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                     spare["orient"], " ".join(nets) or "open"])
        if used is not None:
            pins = [f"{pin}={net}" for (inst, pin), (_, net) in sorted(used.items()) if inst == name]
            rows[-1] += ["yes" if pins else "no", " ".join(pins)]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "role", "cluster", "x_um", "y_um", "orient", "tie_net"]
                        + (["used", "used_pins"] if used is not None else []))
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    say(f"{args.level}: {len(rows)} spares and ties listed in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check or list the spare cells of a layout")
    parser.add_argument("action", choices=["check", "list"])
    parser.add_argument("level")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--placed", help="placed DEF, for the check")
    parser.add_argument("--build", default="build", help="build folder, where the partition's LEF lies")
    parser.add_argument("--out", help="CSV file, for the list")
    parser.add_argument("--used", help="used spare pins of a change (instance,master,pin,net)")
    args = parser.parse_args()
    try:
        settings = read_settings(args.level, args.build)
        macros = read_lefs(settings["lefs"])
        if args.action == "check":
            if not args.placed:
                raise Unreadable("check needs --placed")
            failures = check(args, macros, settings)
        else:
            if not args.out:
                raise Unreadable("list needs --out")
            return write_list(args, macros, settings)
    except (Unreadable, OSError, ValueError, IndexError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL run: {error}")
        say(f"{args.level}: FAIL")
        return 1
    say(f"{args.level}: {'FAIL, ' + str(failures) + ' failed' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
