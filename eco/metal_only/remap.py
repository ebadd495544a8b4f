#!/usr/bin/env python3
"""Spare cells of the flag-clear change."""

import argparse
import json
import os
import random
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import Netlist, compile_function, read_liberty  # noqa: E402

PATTERNS = 1 << 12
EXHAUSTIVE_INPUTS = 16


def fail(message):
    print(f"remap: FAIL {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"remap: {message}", flush=True)


def base(pin):
    return re.sub(r"\[.*", "", pin)


class Evaluator:
    """Bit-vector values of a netlist's nets, from its input ports."""

    def __init__(self, cells, netlist):
        self.cells = cells
        self.netlist = netlist
        self.driver = {}
        self.functions = {}
        for name, instance in netlist.instances.items():
            library = cells[instance["type"]]
            for pin, net in instance["pins"].items():
                if library["pins"].get(base(pin)) == "output":
                    self.driver[net] = (name, pin)

    def value(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("<"):
                memo[current] = -1 if current == "<1>" else 0
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source not in memo:
                    stack.append(source)
                    continue
                memo[current] = memo[source]
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"{self.netlist.path}: net {current} has no driver")
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            library = self.cells[instance["type"]]
            inputs = {p: n for p, n in instance["pins"].items() if library["pins"].get(base(p)) == "input"}
            waiting = [n for n in inputs.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            key = (instance["type"], pin)
            if key not in self.functions:
                self.functions[key] = compile_function(library["functions"][base(pin)])
            memo[current] = self.functions[key]({p: memo[n] for p, n in inputs.items()})
        return memo[net]


def reference_values(edits, cells, inputs, mask):
    """Values of the new data pins from the copied synthesized cells, leaves set from the input ports."""
    drivers = {}
    for cell in edits["cells"]:
        for pin, net in cell["pins"].items():
            if cells[cell["type"]]["pins"].get(base(pin)) == "output":
                drivers[net] = (cell, pin)
    memo = {}
    for net, leaf in edits["leaves"].items():
        memo[net] = inputs[leaf["port"]] ^ (mask if leaf.get("inverted") else 0)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in drivers:
                fail(f"edit list: net {current} has neither a copied driver nor a leaf")
            cell, pin = drivers[current]
            library = cells[cell["type"]]
            pins = {p: n for p, n in cell["pins"].items() if library["pins"].get(base(p)) == "input"}
            waiting = [n for n in pins.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            memo[current] = compile_function(library["functions"][base(pin)])({p: memo[n] for p, n in pins.items()})
        return memo[net] & mask

    found = {}
    for register in edits["changed_registers"] + edits["added_registers"]:
        for pin, net in register["pins"].items():
            found[register["ports"][pin]] = value(net)
    return found


def check_function(edits, cells, mapped):
    """Compare every output of the mapped module with the synthesized difference."""
    ports = [leaf["port"] for leaf in edits["leaves"].values()]
    if len(ports) <= EXHAUSTIVE_INPUTS:
        width = 1 << len(ports)
        columns = {}
        for index, port in enumerate(ports):
            column = 0
            for row in range(width):
                if row >> index & 1:
                    column |= 1 << row
            columns[port] = column
        method = "every pattern"
    else:
        width = PATTERNS
        source = random.Random(1)
        columns = {port: source.getrandbits(width) for port in ports}
        method = f"{width} random patterns"
    mask = (1 << width) - 1
    expected = reference_values(edits, cells, columns, mask)
    evaluator = Evaluator(cells, mapped)
    memo = dict(columns)
    for port, value in expected.items():
        if evaluator.value(port, memo) & mask != value:
            fail(f"the remapped logic differs from the synthesized difference at {port}")
    step(f"remapped logic checked on {method}: all {len(expected)} outputs equal the synthesized difference")
    return method


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and not re.search(r"[\s{}\[\]$\\\";]", text):
        return text
    return "{" + text + "}"


def leaf_reference(leaf):
    """Where the ECO finds a released net: by the pin that drives it, or by port."""
    kind = leaf["kind"]
    if kind == "register":
        return ["pin", leaf["instance"], leaf["pin"]]
    if kind == "added_register":
        return ["added", leaf["instance"], leaf["pin"]]
    if kind == "net":
        return ["pin", leaf["driver"], leaf["pin"]]
    if kind == "data":
        return ["pin", leaf["instance"], leaf["pin"]]
    if kind == "macro":
        return ["pin", leaf["instance"], leaf["pin"]]
    if kind == "port":
        return ["port", leaf["name"]]
    fail(f"cannot refer to the leaf {leaf}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edit list of the cone comparison (JSON)")
    parser.add_argument("--mapped", required=True, help="difference remapped onto the spare kinds (Verilog)")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--kinds", required=True, nargs="+", help="masters that the spares offer for logic")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--plan", required=True, help="plan for the layout script (Tcl)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    with open(arguments.edits) as handle:
        edits = json.load(handle)
    mapped = Netlist(arguments.mapped)
    step(f"read {arguments.mapped}: {len(mapped.instances)} cells, {len(mapped.assigns)} assigns")

    # Leave out a buffer that only passes a leaf to a register's data pin, so that the register takes the net
    ports = {leaf["port"] for leaf in edits["leaves"].values()}
    readers = Counter(net for instance in mapped.instances.values() for pin, net in instance["pins"].items()
                      if cells[instance["type"]]["pins"].get(base(pin)) == "input")
    passed = []
    for name, instance in sorted(mapped.instances.items()):
        library = cells[instance["type"]]
        if len(instance["pins"]) != 2 or compile_function(library["functions"].get("X", "0"))({"A": 1}) != 1:
            continue
        source, output = instance["pins"].get("A"), instance["pins"].get("X")
        if source in ports and output is not None and output.startswith("out") and not readers[output]:
            mapped.assigns[output] = source
            del mapped.instances[name]
            passed.append(output)
    if passed:
        step(f"{len(passed)} buffers between a leaf and a data pin left out: {', '.join(passed)}")

    # Only spare kinds may stand in the remapped logic
    types = Counter(instance["type"] for instance in mapped.instances.values())
    foreign = sorted(set(types) - set(arguments.kinds))
    if foreign:
        fail(f"the remapped logic holds {', '.join(foreign)}, which no spare offers")
    method = check_function(edits, cells, mapped)

    # Name every net of the remapped module by what the layout connects it to
    ports = {leaf["port"]: leaf_reference(leaf) for leaf in edits["leaves"].values()}
    references = {}
    for port, reference in ports.items():
        references[port] = reference
    for name, instance in mapped.instances.items():
        for pin, net in instance["pins"].items():
            if net.startswith("<"):
                fail(f"{name}/{pin} is tied to a constant; the change takes no tie")
            if net not in references and net not in mapped.assigns:
                references[net] = ["net", f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9]', '_', net)}"]

    def resolve(net):
        seen = set()
        while net in mapped.assigns:
            if net in seen:
                fail(f"assign loop through {net}")
            seen.add(net)
            net = mapped.assigns[net]
        if net not in references:
            fail(f"net {net} of the remapped logic is neither a cell's nor an input")
        return references[net]

    plan_cells = []
    for name, instance in sorted(mapped.instances.items()):
        pins = []
        for pin, net in sorted(instance["pins"].items()):
            pins.append([pin, resolve(net)])
        plan_cells.append([name, instance["type"], pins])
    registers = []
    for role, group in (("changed", edits["changed_registers"]), ("added", edits["added_registers"])):
        for register in group:
            data = [[pin, resolve(port)] for pin, port in sorted(register["ports"].items())]
            twin = register.get("twin", "")
            registers.append([role, register["instance"], twin, data])
    unread = [cell["instance"] for cell in edits["unread"]]

    with open(arguments.plan + ".new", "w") as handle:
        handle.write("# Spare plan of the flag-clear change, written by eco/clear_flags/remap.py\n")
        handle.write(f"set plan(cells) {tcl_list(plan_cells)}\n")
        handle.write(f"set plan(registers) {tcl_list(registers)}\n")
        handle.write(f"set plan(unread) {tcl_list(unread)}\n")
    os.replace(arguments.plan + ".new", arguments.plan)

    # Table of the synthesized cells of each register's cone against the spare cells that carry them
    evaluator = Evaluator(cells, mapped)
    lines = [f"edits {arguments.edits}", f"remapped {arguments.mapped}", f"check {method}", ""]
    if edits.get("resubstitution"):
        lines += ["Each changed data pin is first written as its released data net (old) and one gate over a",
                  "released net m of the fan-in cones of the register and its sibling bits, nearest bit first,",
                  "and at most one leaf x that only the patched cone reads: old & m, old | m, old | (m & x) or",
                  "old & !(m & x), each input either way round. A template is taken only if it equals the",
                  "patched next state on two independent sets of 16,384 random patterns and the next state",
                  "changes on at least 64 of them. The register's cone is copied only where no template fits.",
                  ""]
        lines += edits["resubstitution"] + [""]
    lines.append(f"{'register':48} {'pin':4} {'synthesized cells':44} spare cells")
    for register in edits["changed_registers"] + edits["added_registers"]:
        synthesized = Counter(cell["type"] for cell in edits["cells"] if cell["instance"] in register["cone"])
        for pin, port in register["ports"].items():
            spares = Counter()
            stack = [port]
            seen = set()
            while stack:
                net = stack.pop()
                while net in mapped.assigns:
                    net = mapped.assigns[net]
                if net in seen or net not in evaluator.driver:
                    continue
                seen.add(net)
                instance = mapped.instances[evaluator.driver[net][0]]
                spares[instance["type"]] += 1
                library = cells[instance["type"]]
                stack.extend(n for p, n in instance["pins"].items() if library["pins"].get(base(p)) == "input")
            left = ", ".join(f"{count} {kind[7:]}" for kind, count in sorted(synthesized.items())) or "none"
            right = ", ".join(f"{count} {kind[7:]}" for kind, count in sorted(spares.items())) or "none"
            lines.append(f"{register['instance']:48} {pin:4} {left:44} {right}")
    lines.append("")
    lines.append("Cones share cells, so a cell may count in several rows.")
    synthesized = Counter(cell["type"] for cell in edits["cells"])
    lines.append("synthesized difference: " + ", ".join(f"{count} {kind}" for kind, count in sorted(synthesized.items()))
                 + f", {len(edits['added_registers'])} registers")
    lines.append("spare cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(types.items()))
                 + f", {len(edits['added_registers'])} sg13g2_sdfrbp_1")
    lines.append(f"released cells that nothing reads once the change is made: {len(unread)} "
                 + "(" + ", ".join(f"{count} {kind}" for kind, count in
                               sorted(Counter(cell['type'] for cell in edits['unread']).items())) + ")")
    lines.append("They stay in place. The layout disconnects each output that no cell reads any more, and a cell")
    lines.append("that still drives an input of such a cell stays connected, so that no input floats.")
    lines.append("The spare kinds are the plan's; the layout may take a spare of another kind that computes the")
    lines.append("same function with its other inputs tied, and gives each new wire over the plan's reach a spare")
    lines.append("buffer, a full net a load-splitting buffer and a long new wire a spare diode.")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        step(line)
    step(f"wrote {arguments.plan}")


if __name__ == "__main__":
    main()
