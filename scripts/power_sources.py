#!/usr/bin/env python3
"""Supply entries of the top for the sign-off command's drop analysis."""

import argparse
import re
import sys

BEGIN = "# Supply entries at both ends of every TopMetal2 strap, written by scripts/power_sources.py"
END = "# End of supply entries"


def fail(message):
    print(f"power_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_straps(path, layer):
    """Centre lines of the full-height straps on a layer, by net, from a DEF's special nets."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or special nets")
    scale = int(units.group(1))
    bottom, top = int(die.group(2)), int(die.group(4))
    straps = {}
    net = None
    pattern = re.compile(rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)")
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        match = pattern.search(line)
        if not match:
            continue
        width, x0, y0, x1, y1 = match.groups()
        if x1 not in ("*", x0):
            continue
        low, high = sorted((int(y0), int(y1)))
        if low - int(width) // 2 > bottom or high + int(width) // 2 < top:
            continue
        straps.setdefault(net, set()).add((int(x0), int(width)))
    if not straps:
        fail(f"{path} has no full-height {layer} straps")
    return straps, bottom, top, scale


def entries(straps, bottom, top, scale, layer):
    """TOML lines: one point a strap end, half a strap width inside the die."""
    lines = []
    for net in sorted(straps):
        points = []
        for x, width in sorted(straps[net]):
            for y in (bottom + width // 2, top - width // 2):
                points.append(f'["{layer}", {x / scale:.3f}, {y / scale:.3f}]')
        lines.append(f"sources.{net} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, change nothing")
    args = parser.parse_args()

    straps, bottom, top, scale = read_straps(args.def_file, args.layer)
    block = [BEGIN] + entries(straps, bottom, top, scale, args.layer) + [END]
    try:
        lines = open(args.config).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.config}: {error}")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail(f"{args.config} must hold one block of supply entries between its two marker lines")
    first, last = lines.index(BEGIN), lines.index(END)
    counts = ", ".join(f"{len(straps[net])} {net}" for net in sorted(straps))
    if lines[first:last + 1] == block:
        print(f"power_sources: {args.config} matches {args.def_file} ({counts} straps)")
        return
    if args.check:
        fail(f"the supply entries in {args.config} differ from the straps of {args.def_file}")
    lines[first:last + 1] = block
    with open(args.config, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"power_sources: wrote {counts} straps' ends into {args.config}")


main()
