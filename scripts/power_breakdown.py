#!/usr/bin/env python3
# Power by class, unit and register group

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def fail(text):
    raise Failure(text)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Pin directions and clock pins from Liberty
def read_liberty(path, cells):
    cell = pin = None
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            cells[cell] = {"pins": {}, "clocks": set(), "library": path}
            continue
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
        if match and cell:
            pin = match.group(2)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match and cell and pin:
            cells[cell]["pins"][pin] = match.group(1)
            continue
        if re.match(r"\s*clock\s*:\s*true", line) and cell and pin:
            cells[cell]["clocks"].add(pin)


def run_libraries(run):
    path = os.path.join(run, "power", "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.MULTILINE)
    if not match:
        fail(f"{path} names no Liberty files")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if not libraries:
        fail(f"{path} names no Liberty files")
    return libraries


def read_cells(run):
    cells = {}
    libraries = run_libraries(run)
    for path in libraries:
        read_liberty(path, cells)
    # Cells of every library but the kit's own are macros
    macros = {name for name, cell in cells.items() if cell["library"] != libraries[0]}
    if not cells:
        fail("the Liberty files hold no cell")
    return cells, macros


# Flat structural netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = {}
    ports = {}
    ranges = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: expected '{token}' at '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def net_list():
        # A connection: a net, a bit of a bus, a constant, or a concatenation of these
        nonlocal position
        nets = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                nets.extend(net_list())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        name = plain(tokens[position])
        position += 1
        if re.match(r"\d+'", name):
            return [None]
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                fail(f"{path}: part select of {name} is not read")
            expect_at = position + 2
            if tokens[expect_at] != "]":
                fail(f"{path}: unread select of {name}")
            position = expect_at + 1
            return [f"{name}[{index}]"]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "input", "output", "inout", "wire"):
            position += 1
            bits = None
            if tokens[position] == "[":
                bits = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] not in (",", "(", ")"):
                    names.append(plain(tokens[position]))
                position += 1
            position += 1
            if word == "module":
                continue
            for name in names:
                if bits:
                    ranges[name] = bits
                if word != "wire":
                    ports[name] = word
            continue
        if word == "endmodule":
            position += 1
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not read")
        cell = word
        name = plain(tokens[position + 1])
        if cell not in cells:
            fail(f"{path}: instance {name} is of cell {cell}, which no Liberty file holds")
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            pins[pin] = [] if tokens[position] == ")" else net_list()
            expect(")")
        position += 1
        expect(";")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    port_bits = {}
    for name, direction in ports.items():
        if name in ranges:
            high, low = ranges[name]
            for bit in range(min(high, low), max(high, low) + 1):
                port_bits[f"{name}[{bit}]"] = direction
        else:
            port_bits[name] = direction
    return instances, port_bits


def connect(instances, ports, cells):
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} in its Liberty")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


# Sign-off run files
def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unread line")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_clocks(run):
    path = os.path.join(run, "power", "clocks.log")
    groups = defaultdict(set)
    clocks = []
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split(" ")
        if words[0] == "GROUP" and len(words) == 3:
            groups[words[1]].add(words[2])
        elif words[0] == "CLOCK" and len(words) == 4:
            clocks.append((words[1], float(words[2]) * 1e9, int(words[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.strip():
            fail(f"{path}:{number}: unread line")
    if not finished or not clocks:
        fail(f"{path} is incomplete")
    # The clock with the most registers is the one the workload runs at its period
    clock = max(clocks, key=lambda entry: entry[2])
    return groups["clock"], groups["sequential"], clock


def read_rows(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
    try:
        with open(path, newline="") as handle:
            for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), start=2):
                try:
                    rows[row["instance"]] = (row["cell"], *(float(row[key]) * 1e3 for key in
                                                            ("internal_w", "switching_w", "leakage_w", "total_w")))
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}:{number}: unreadable row")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["power"]
        figures = {name: float(value["value"]) for name, value in check["figures"].items()}
        figures["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {path}: {error!r}")
    window = None
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from (\d+) to (\d+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        window = (0.0, figures["workload_ns"])
    return figures, window


# Names
def group_of(name):
    base = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def unit_of(name, split):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return None
    head = parts[0]
    if len(parts) > 2 and any(fnmatch.fnmatchcase(head, pattern) for pattern in split):
        scope = re.sub(r"\[.*", "", parts[1])
        return f"{head}.{scope}"
    return head


def table(headers, rows, align):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in cells)) if cells else len(str(header))
              for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if side == "l" else value.rjust(width)
                         for value, width, side in zip(values, widths, align)).rstrip()

    return "\n".join([rule, line([str(header) for header in headers]), rule, *(line(row) for row in cells), rule])


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and register group")
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv, power/clocks.log and activity/activity.tcl")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--split", action="append", default=["u_dct4_core"],
                        help="units listed by their second level too (pattern, repeatable)")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed, largest power first (0: all)")
    parser.add_argument("--enables", default="?_MEN,?_REN,?_WEN", help="macro pins whose duty is listed")
    parser.add_argument("--title", default=None)
    parser.add_argument("--output", help="reStructuredText file (default: standard output)")
    args = parser.parse_args()

    # Read the run and the netlist
    say(f"reading {args.run}")
    figures, window = read_report(args.run)
    rows = read_rows(args.run)
    clock_cells, sequential_cells, (clock, period, _) = read_clocks(args.run)
    activity = read_activity(args.run)
    cells, macros = read_cells(args.run)
    say(f"reading {args.netlist}")
    instances, ports = read_netlist(args.netlist, cells)
    _, loads = connect(instances, ports, cells)
    missing = [name for name in rows if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    extra = [name for name in instances if name not in rows]
    if extra:
        fail(f"{len(extra)} instances of the netlist are not in the power table, such as {extra[0]}")
    changed = [name for name, row in rows.items() if instances[name][0] != row[0]]
    if changed:
        fail(f"{len(changed)} instances have another cell in the netlist, such as {changed[0]}")
    if clock not in activity:
        fail(f"the activity holds no clock port {clock}")
    clock_rate = activity[clock][0]
    if clock_rate <= 0.0:
        fail(f"clock {clock} does not toggle")
    cycle_rate = clock_rate / 2.0

    # Class of each instance; hardened blocks have no row power of their own
    def kind(name):
        cell = instances[name][0]
        if name in clock_cells:
            return "clock"
        if cell in macros:
            return "macro"
        if name in sequential_cells:
            return "sequential"
        return "combinational"

    blocks = {name for name, row in rows.items() if row[0] in macros and not any(row[1:])}
    block_power = figures["power_mw"] - sum(row[4] for row in rows.values())

    # Unit of every named instance
    def own_unit(name):
        if name in blocks:
            return "partitions"
        if "output" not in cells[instances[name][0]]["pins"].values():
            return "fill and antenna"
        unit = unit_of(name, args.split)
        if unit:
            return unit
        if kind(name) == "clock":
            return "clock tree"
        if kind(name) in ("sequential", "macro"):
            return "spare registers" if name.startswith("spare_") else "top-level registers"
        return None

    # Combinational cells go to the units whose register inputs their outputs reach first
    def sink_label(name, pin):
        if name == "port":
            return "feedthroughs" if pin.startswith("thru_") else "ports"
        if name in blocks:
            return "partition pins"
        cell = instances[name][0]
        if "output" not in cells[cell]["pins"].values():
            return None
        if kind(name) == "clock":
            return own_unit(name) if pin == "GATE" else "clock tree"
        if kind(name) in ("macro", "combinational") or pin == "D":
            return own_unit(name) or "unloaded"
        if pin in cells[cell]["clocks"]:
            return "clock tree"
        return "reset and scan"

    data_labels = {}
    for name in rows:
        if kind(name) == "combinational" and own_unit(name) is None:
            data_labels[name] = None
    interned = {}
    labels = {}
    for start in data_labels:
        if start in labels:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in labels and not expanded:
                continue
            outputs = [net for pin, nets in instances[name][1].items()
                       if cells[instances[name][0]]["pins"].get(pin) == "output" for net in nets if net]
            sinks = [sink for net in outputs for sink in loads.get(net, [])]
            inner = [sink[0] for sink in sinks if sink[0] in data_labels]
            if not expanded:
                labels[name] = frozenset()
                stack.append((name, True))
                stack.extend((child, False) for child in inner if child not in labels)
                continue
            found = set()
            for sink_name, sink_pin in sinks:
                if sink_name in data_labels:
                    found |= labels.get(sink_name, frozenset())
                else:
                    found.add(sink_label(sink_name, sink_pin))
            found.discard(None)
            found = frozenset(found)
            labels[name] = interned.setdefault(found, found)
    control = {"reset and scan", "ports", "feedthroughs", "partition pins", "clock tree"}

    def shares(name):
        found = labels[name]
        if not found:
            return {"unloaded": 1.0}
        data = [label for label in found if label not in control]
        chosen = data or sorted(found)
        return {label: 1.0 / len(chosen) for label in chosen}

    # Sum by class and unit
    columns = ["clock", "sequential", "combinational", "macro"]
    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group = kind(name)
        by_class[group] += total
        by_class["internal"] += internal
        by_class["switching"] += switching
        by_class["leakage"] += leakage
        parts = {own_unit(name): 1.0} if own_unit(name) else shares(name)
        for unit, share in parts.items():
            by_unit[unit][group] += share * total
            by_unit[unit]["leakage"] += share * leakage
            by_unit[unit]["cells"] += share
    if blocks:
        by_class["macro"] += block_power
        by_unit["partitions"]["macro"] += block_power

    # The sums must give the run's own figures
    total = sum(by_class[column] for column in columns)
    for column, figure in [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                           ("leakage", "leakage_power_mw")]:
        if abs(by_class[column] - figures[figure]) > 1e-3 * figures["power_mw"]:
            fail(f"{column} sums to {by_class[column]:.4f} mW, but the run says {figures[figure]:.4f} mW")
    if abs(total - figures["power_mw"]) > 1e-4 * figures["power_mw"]:
        fail(f"the classes sum to {total:.4f} mW, but the run says {figures['power_mw']:.4f} mW")

    # Register groups
    registers = defaultdict(lambda: {"bits": 0, "clock": 0.0, "data": 0.0, "power": 0.0})
    for name, (cell, pins) in instances.items():
        if kind(name) != "sequential":
            continue
        group = registers[group_of(name)]
        group["bits"] += 1
        group["power"] += rows.get(name, (0, 0, 0, 0, 0))[4]
        clock_pins = [pin for pin in pins if pin in cells[cell]["clocks"]]
        outputs = [pin for pin in pins if cells[cell]["pins"].get(pin) == "output"]
        output = "Q" if "Q" in outputs else (outputs[0] if outputs else None)
        for pin, field, scale in ((clock_pins[0] if clock_pins else None, "clock", clock_rate),
                                  (output, "data", cycle_rate)):
            key = f"{name}.{pin}"
            if pin is None or key not in activity:
                fail(f"register {name} has no activity on its pin {pin}")
            group[field] += activity[key][0] / scale

    # Macro enables
    window_cycles = (window[1] - window[0]) / period
    patterns = [pattern for pattern in args.enables.split(",") if pattern]
    enables = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell not in macros or name in blocks:
            continue
        for pin in sorted(pins):
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"macro pin {key} has no activity")
                density, duty = activity[key]
                enables.append([name, pin, f"{duty:.4f}", f"{density / cycle_rate:.4f}",
                                f"{duty * window_cycles:.0f}", f"{window_cycles:.0f}"])

    # Write
    title = args.title or f"Power of {os.path.basename(os.path.normpath(args.run))}"
    power = figures["power_mw"]
    out = [title, "=" * len(title), "",
           f"Run {os.path.normpath(args.run)}, netlist {os.path.normpath(args.netlist)}. Activity from "
           f"{window[0]:.0f} to {window[1]:.0f} ns, clock {clock} at {period:.4f} ns ({window_cycles:.0f} cycles). "
           "A combinational cell is split evenly among the units whose register D pins, macro inputs or clock gate "
           "enables its output reaches first, through other combinational cells. One that reaches none of these goes "
           "to the reset and scan nets, ports, feedthroughs or partition pins that it reaches.", "",
           "By class", "--------", ""]
    class_rows = [[column, f"{by_class[column]:.3f}", f"{100 * by_class[column] / power:.1f}"]
                  for column in columns + ["internal", "switching", "leakage"]]
    class_rows.append(["total", f"{total:.3f}", "100.0"])
    out += [table(["class", "mW", "%"], class_rows, "lrr"), "", "By unit", "-------", ""]
    unit_rows = []
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1][column] for column in columns)):
        unit_total = sum(values[column] for column in columns)
        unit_rows.append([unit, f"{values['cells']:.0f}", *(f"{values[column]:.3f}" for column in columns),
                          f"{values['leakage']:.4f}", f"{unit_total:.3f}", f"{100 * unit_total / power:.1f}"])
    out += [table(["unit", "cells", *columns, "leakage", "total mW", "%"], unit_rows, "lrrrrrrrr"), ""]
    out += ["Register groups", "---------------", "",
            "Clock share is the share of cycles in which the register's clock pin toggles, and data toggles are "
            "counted at Q per cycle, both averaged over the group's bits.", ""]
    ordered = sorted(registers.items(), key=lambda item: -item[1]["power"])
    if args.groups:
        ordered = ordered[:args.groups]
    group_rows = [[name, values["bits"], f"{values['clock'] / values['bits']:.4f}",
                   f"{values['data'] / values['bits']:.4f}", f"{values['power']:.4f}"] for name, values in ordered]
    out += [table(["group", "bits", "clock share", "data toggles", "mW"], group_rows, "lrrrr"), ""]
    if enables:
        out += ["Macro enables", "-------------", "",
                "Enabled cycles are the pin's duty times the cycles of the window.", "",
                table(["instance", "pin", "duty", "toggles per cycle", "enabled cycles", "cycles"], enables, "llrrrr"),
                ""]
    text = "\n".join(out)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        say(f"wrote {args.output}")
    else:
        print(text)
    say(f"total {total:.3f} mW in {len(by_unit)} units and {len(registers)} register groups")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
