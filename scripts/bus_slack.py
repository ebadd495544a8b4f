#!/usr/bin/env python3
# Flat slack of every bus

import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def say(text):
    print(f"bus_slack: {text}", flush=True)


def fail(text):
    raise Failure(text)


SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
KINDS = ["upstream", "downstream", "ingress", "egress"]
SLACK = r"(-?\d+\.\d+|-)"
HEADER = re.compile(r"^mode\s+corner\s+check\s+setup\s+hold\s+worst$")
ALL_ROW = re.compile(r"^(\w+)\s+(\w+)\s+all paths\s+" + SLACK + r"\s+" + SLACK + r"\s*$")
BUS_ROW = re.compile(r"^(\w+)\s+(\w+)\s+(upstream|downstream|ingress|egress) (\d) \((\S+)\)\s+" + SLACK + r"\s+" +
                     SLACK + r"\s+setup in (\w+), hold in (\w+)$")
THROUGH_ROW = re.compile(r"^(\w+)\s+(\w+)\s+feedthrough in (\S+)\s+" + SLACK + r"\s+" + SLACK + r"\s+(\S+) -> (\S+)$")


def number(text):
    return None if text == "-" else float(text)


def read_summary(path, mode, corner):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing file {path}")
    say(f"{mode} {corner}: {path}")
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if not HEADER.match(lines[0]):
        fail(f"{path}:1: unparsed header '{lines[0]}'")
    whole = None
    buses = {}
    last = None
    for index, line in enumerate(lines[1:], 2):
        where = f"{path}:{index}"
        for pattern in (ALL_ROW, BUS_ROW, THROUGH_ROW):
            match = pattern.match(line)
            if match:
                break
        else:
            fail(f"{where}: unparsed line '{line}'")
        if (match.group(1), match.group(2)) != (mode, corner):
            fail(f"{where}: a {match.group(1)} {match.group(2)} row in the {mode} {corner} summary")
        if pattern is ALL_ROW:
            whole = (number(match.group(3)), number(match.group(4)))
        elif pattern is BUS_ROW:
            key = (match.group(3), int(match.group(4)))
            if key in buses:
                fail(f"{where}: {key[0]} {key[1]} appears twice")
            buses[key] = {"instance": match.group(5), "setup": number(match.group(6)),
                          "hold": number(match.group(7)), "setup_stage": match.group(8),
                          "hold_stage": match.group(9), "through": None}
            last = key
        else:
            if last is None:
                fail(f"{where}: feedthrough row before any bus")
            buses[last]["through"] = (match.group(3), number(match.group(4)), number(match.group(5)))
    if whole is None:
        fail(f"{path}: no row for all paths")
    for kind in KINDS:
        for beam in range(4):
            if (kind, beam) not in buses:
                fail(f"{path}: no row for {kind} {beam}")
    return whole, buses


def shown(value):
    return "-" if value is None else f"{value:+.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the flat slack of every bus in both modes.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Read the four sessions
    sessions = {}
    for mode, corner in SESSIONS:
        path = os.path.join(options.flat, f"{mode}_{corner}", "summary.txt")
        sessions[(mode, corner)] = read_summary(path, mode, corner)
    for mode, corner in SESSIONS[1:]:
        for key, bus in sessions[(mode, corner)][1].items():
            if bus["instance"] != sessions[SESSIONS[0]][1][key]["instance"]:
                fail(f"{mode} {corner}: {key[0]} {key[1]} is on {bus['instance']}, not on "
                     f"{sessions[SESSIONS[0]][1][key]['instance']}")

    # One row a bus
    rows = []
    for kind in KINDS:
        for beam in range(4):
            first = sessions[("func", "slow")][1][(kind, beam)]
            through = first["through"][0] if first["through"] else "none"
            row = [kind, beam, first["instance"], through]
            for mode in ("func", "shift"):
                slow = sessions[(mode, "slow")][1][(kind, beam)]
                fast = sessions[(mode, "fast")][1][(kind, beam)]
                row += [f"{shown(slow['setup'])} ({slow['setup_stage']})",
                        f"{shown(fast['hold'])} ({fast['hold_stage']})"]
            rows.append(row)
    whole = ["all paths", "", "", ""]
    for mode in ("func", "shift"):
        whole += [shown(sessions[(mode, "slow")][0][0]), shown(sessions[(mode, "fast")][0][1])]
    rows.append(whole)
    negative = [f"{row[0]} {row[1]}".strip() for row in rows for cell in row[4:] if re.match(r"^-\d", cell)]

    # Write the document
    header = ["bus", "beam", "instance", "feedthrough", "func setup, slow", "func hold, fast",
              "shift setup, slow", "shift hold, fast"]
    lines = [f".. Generated by scripts/bus_slack.py from {options.run}, commit {options.commit}. Do not edit.", ""]
    lines += [
        "Each slack is the worst of the bus's register stages in ns, with the stage in parentheses, from the flat",
        "timing of both levels with their extracted parasitics. Setup is taken at the slow corner and hold at the",
        "fast corner. The last row is the worst path of the whole design in each session.",
        "",
    ]
    lines += table(header, rows) + [""]
    if negative:
        lines += [f"Negative slack on: {', '.join(sorted(set(negative)))}.", ""]
    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    temporary = options.output + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, options.output)
    say(f"{len(rows) - 1} buses in {len(SESSIONS)} sessions: {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"bus_slack: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)
    except (OSError, ValueError) as error:
        print(f"bus_slack: FAIL {type(error).__name__}: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
