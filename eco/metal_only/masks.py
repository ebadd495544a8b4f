#!/usr/bin/env python3
"""Layers of a metal-only change that differ between the released and the changed GDS.

Every layer and purpose of either stream is compared by the XOR of its merged shapes, flattened from the top
cell, so that a layer counts as changed only where its mask changes: a via at a new place whose enclosure lies
inside a metal shape of the release leaves that metal's mask as it is. The layer names come from the kit's
layer properties. A held layer that changed, a stream that cannot be read or a top cell that is missing fails.

Run with the klayout Python module, for example:
    masks.py --released old.gds --changed new.gds --top beam_port --lyp sg13g2.lyp --held TopVia1 --out masks.txt
"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(lyp):
    """Names of the kit's layers by (layer, datatype), from its layer properties file."""
    names = {}
    text = Path(lyp).read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def read(path, top):
    if not Path(path).is_file():
        raise SystemExit(f"masks: FAIL no stream {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"masks: FAIL no top cell {top} in {path}")
    return layout, cell


def shapes(layout, top, index, skip):
    """Merged shapes of one layer below the top cell, without the skipped cells."""
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    for name in skip:
        if layout.cell(name) is None:
            raise SystemExit(f"masks: FAIL no cell {name} to leave out")
        shapes.unselect_cells(name)
    region = db.Region(shapes)
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True, help="top cell of both streams")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument("--held", nargs="*", default=[], help="layers (drawing purpose) that must not change")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="cells left out with all that they hold, such as a hardened partition compared on its own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if not names:
        raise SystemExit(f"masks: FAIL no layer names in {args.lyp}")
    print(f"masks: reading {args.released}", flush=True)
    old_layout, old_top = read(args.released, args.top)
    print(f"masks: reading {args.changed}", flush=True)
    new_layout, new_top = read(args.changed, args.top)

    def layers(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    old_layers, new_layers = layers(old_layout), layers(new_layout)
    lines = [f"released {args.released}", f"changed {args.changed}", f"top {args.top}",
             f"left out {' '.join(args.skip) if args.skip else 'nothing'}"]
    changed = []
    for key in sorted(set(old_layers) | set(new_layers)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        old = shapes(old_layout, old_top, old_layers.get(key), args.skip)
        new = shapes(new_layout, new_top, new_layers.get(key), args.skip)
        old.merge()
        new.merge()
        added = new - old
        removed = old - new
        scale = old_layout.dbu if key in old_layers else new_layout.dbu
        area_added = added.area() * scale * scale
        area_removed = removed.area() * scale * scale
        state = "changed" if (area_added or area_removed) else "same"
        lines.append(f"layer {name} {key[0]}/{key[1]} {state} added {added.count()} pieces {area_added:.4f} um2 "
                     f"removed {removed.count()} pieces {area_removed:.4f} um2")
        if state == "changed":
            changed.append(name)
        print(f"masks: {lines[-1]}", flush=True)
    lines.append(f"masks changed: {' '.join(changed) if changed else 'none'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"masks: {lines[-1]}")

    failures = [name for name in changed if name.split(".")[0] in args.held]
    if not changed:
        failures.append("no layer changed")
    if failures:
        print(f"masks: FAIL held or missing changes: {' '.join(failures)}")
        return 1
    print("masks: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
