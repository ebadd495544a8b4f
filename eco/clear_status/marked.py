#!/usr/bin/env python3
"""Cells to mark in the ECO's pictures"""

import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def fail(text):
    print(f"marked: FAIL: {text}")
    sys.exit(1)


# Read the placed cells of a DEF and their origins in um, fill cells aside
def cells(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no DEF {path}")
    found = {}
    units = None
    inside = False
    name = None
    for line in path.read_text().splitlines():
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name = None
                if not match.group(2).startswith(("sg13g2_fill", "sg13g2_decap")):
                    name = match.group(1).replace("\\", "")
                    found[name] = None
            placed = PLACED.search(line)
            if placed and name is not None and units:
                found[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    if not found:
        fail(f"no cells in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="DEF of the release's routed top")
    parser.add_argument("--patched", required=True, help="DEF of the patched top")
    parser.add_argument("--added", required=True, help="list of the cells that the ECO added")
    parser.add_argument("--removed", required=True, help="list of the released cells that it removed")
    parser.add_argument("--frame", required=True, help="frame of both pictures, in um")
    parser.add_argument("--margin", type=float, default=120.0)
    args = parser.parse_args()

    released = cells(args.released)
    patched = cells(args.patched)
    added = sorted(set(patched) - set(released))
    removed = sorted(set(released) - set(patched))
    if not added:
        fail("the patched top adds no cell")
    points = [patched[name] for name in added] + [released[name] for name in removed]
    if None in points:
        fail("a marked cell has no placement")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    frame = [min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin]
    pathlib.Path(args.added).write_text("\n".join(added) + "\n")
    pathlib.Path(args.removed).write_text("\n".join(removed) + "\n")
    pathlib.Path(args.frame).write_text(" ".join(f"{value:.2f}" for value in frame) + "\n")
    print(f"marked: {len(added)} cells added, {len(removed)} removed, frame {' '.join(f'{v:.2f}' for v in frame)}")


if __name__ == "__main__":
    main()
