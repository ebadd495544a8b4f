#!/usr/bin/env python3
# Open share of every clock gate

import argparse
import csv
import re
import sys
from collections import defaultdict

from power_breakdown import Failure, connect, group_of, read_activity, read_cells, read_clocks, read_netlist


def say(text):
    print(f"gate_share: {text}", file=sys.stderr, flush=True)


def fail(text):
    raise Failure(text)


def pattern_match(pattern, name):
    # Only * and ? are wildcards: brackets are generate and bit indices
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def read_plan(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["group", "max_open_share"]:
                fail(f"{path}: the header must be group,max_open_share")
            for number, row in enumerate(reader, start=2):
                if not row or row[0].startswith("#"):
                    continue
                try:
                    pattern, limit = row[0].strip(), float(row[1])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unreadable row {row}")
                if len(row) != 2 or not pattern or not 0.0 <= limit <= 1.0:
                    fail(f"{path}:{number}: unreadable row {row}")
                rows.append((number, pattern, limit))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no row")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Open share of each clock gate on the run's workload")
    parser.add_argument("run", help="sign-off run folder with activity/activity.tcl and power/clocks.log")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--cell", default="sg13g2_slgcp_1", help="clock gate cell")
    parser.add_argument("--plan", help="CSV of group pattern and highest allowed open share")
    parser.add_argument("--output", help="CSV of the gates (default: standard output)")
    args = parser.parse_args()

    # Read the run and the netlist
    say(f"reading {args.run} and {args.netlist}")
    activity = read_activity(args.run)
    clock_cells, sequential_cells, (clock, period, _) = read_clocks(args.run)
    cells, macros = read_cells(args.run)
    instances, ports = read_netlist(args.netlist, cells)
    _, loads = connect(instances, ports, cells)
    if clock not in activity or activity[clock][0] <= 0.0:
        fail(f"clock {clock} has no activity")
    clock_rate = activity[clock][0]
    gates = sorted(name for name, (cell, pins) in instances.items() if cell == args.cell)
    if not gates:
        fail(f"the netlist has no {args.cell}")

    # Registers behind each gate, through the clock tree's buffers
    def clocked(gate):
        reached = []
        nets = [net for pin, connected in instances[gate][1].items()
                if cells[args.cell]["pins"].get(pin) == "output" for net in connected if net]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in loads.get(net, []):
                if name == "port":
                    continue
                cell = instances[name][0]
                if name in sequential_cells or cell in macros or cell == args.cell:
                    reached.append(name)
                    continue
                for out_pin, connected in instances[name][1].items():
                    if cells[cell]["pins"].get(out_pin) == "output":
                        for next_net in connected:
                            if next_net and next_net not in seen:
                                seen.add(next_net)
                                nets.append(next_net)
        return reached

    # Measure
    found = []
    for gate in gates:
        key = f"{gate}.GATE"
        if key not in activity:
            fail(f"gate {gate} has no activity on GATE")
        reached = clocked(gate)
        registers = [name for name in reached if name in sequential_cells and instances[name][0] not in macros]
        if not registers:
            fail(f"gate {gate} clocks no register")
        groups = sorted({group_of(name) for name in registers})
        output = [pin for pin in instances[gate][1] if cells[args.cell]["pins"].get(pin) == "output"][0]
        gated = activity.get(f"{gate}.{output}", (0.0, 0.0))[0] / clock_rate
        found.append({"name": groups[0], "instance": gate, "bits": len(registers), "groups": len(groups),
                      "open_share": activity[key][1], "clock_share": gated})
    say(f"{len(found)} gates of {args.cell}, clock {clock} at {period:.4f} ns")

    # Write
    handle = open(args.output, "w", newline="") if args.output else sys.stdout
    writer = csv.writer(handle)
    writer.writerow(["group", "instance", "bits", "groups", "open_share", "clock_share"])
    for gate in sorted(found, key=lambda entry: (entry["name"], entry["instance"])):
        writer.writerow([gate["name"], gate["instance"], gate["bits"], gate["groups"],
                         f"{gate['open_share']:.4f}", f"{gate['clock_share']:.4f}"])
    if args.output:
        handle.close()
        say(f"wrote {args.output}")
    if not args.plan:
        return 0

    # Compare with the plan: every gate has a row, every row a gate
    rows = read_plan(args.plan)
    used = defaultdict(int)
    failures = 0
    for gate in found:
        row = next((row for row in rows if pattern_match(row[1], gate["name"])), None)
        if row is None:
            say(f"FAIL gate {gate['name']} ({gate['instance']}) has no row in the plan")
            failures += 1
            continue
        used[row[0]] += 1
        if gate["open_share"] > row[2]:
            say(f"FAIL gate {gate['name']} is open {gate['open_share']:.4f} of the time, "
                f"above the plan's {row[2]:.4f} (line {row[0]})")
            failures += 1
    for number, pattern, limit in rows:
        if not used[number]:
            say(f"FAIL plan line {number} ({pattern}) is used by no gate")
            failures += 1
    if failures:
        say(f"FAIL {failures} differences from {args.plan}")
        return 1
    say(f"pass: {len(found)} gates within {args.plan}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
