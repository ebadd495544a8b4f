#!/usr/bin/env python3
# Reset network of the synthesized netlists

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INPUTS = ("rst_n", "test_mode", "scan_en")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")
MODELS = {
    "inv": "reset_cell_inv",
    "buf": "reset_cell_buf",
    "or2": "reset_cell_or2",
    "nand2": "reset_cell_nand2",
    "nand2b": "reset_cell_nand2b",
    "nor2": "reset_cell_nor2",
    "and2": "reset_cell_and2",
    "a21oi": "reset_cell_a21oi",
    "a221oi": "reset_cell_a221oi",
    "mux2": "reset_cell_mux2",
    "dfrbpq": "reset_cell_dff",
}
FLOPS = ("dfrbpq",)


def family(cell):
    match = re.fullmatch(r"sg13g2_(\w+?)(_\d+)?", cell)
    return match.group(1) if match else cell


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"(?:^|\n)module (\w+)\s*\(", text)
        if not header:
            raise SystemExit(f"FAIL: no module in {path}")
        self.name = header.group(1)
        body = text[header.start():text.index("\nendmodule", header.start())]
        self.cells = []
        for cell, name, connections in re.findall(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S):
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", connections.strip(), re.S)}
            self.cells.append((cell, name, pins))
        if not self.cells:
            raise SystemExit(f"FAIL: no cells read from {path}")
        self.loads = {}
        self.driver = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and cell.startswith("sg13g2_"):
                    self.driver[net] = index
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def is_output(self, index, pin):
        return pin in OUTPUT_PINS and self.cells[index][0].startswith("sg13g2_")


def reset_logic(netlist):
    """Cells whose inputs come only from rst_n, test_mode, scan_en, ties and other such cells."""
    ties = {}
    for cell, name, pins in netlist.cells:
        if family(cell) == "tiehi":
            ties[pins["L_HI"]] = 1
        elif family(cell) == "tielo":
            ties[pins["L_LO"]] = 0
    known = set(INPUTS)
    chosen = []
    changed = True
    while changed:
        changed = False
        for index, (cell, name, pins) in enumerate(netlist.cells):
            if index in chosen or not cell.startswith("sg13g2_"):
                continue
            kind = family(cell)
            if kind in ("tiehi", "tielo") or "gcp" in kind or kind.startswith("dl"):
                continue
            inputs = {pin: net for pin, net in pins.items() if not netlist.is_output(index, pin)}
            if kind in FLOPS:
                if inputs.get("CLK") != "clk":
                    continue
                inputs = {pin: net for pin, net in inputs.items() if pin != "CLK"}
            if not inputs or not all(net in known or net in ties for net in inputs.values()):
                continue
            if not any(net in known for net in inputs.values()):
                continue
            chosen.append(index)
            known.update(net for pin, net in pins.items() if netlist.is_output(index, pin))
            changed = True
    return chosen, ties


def check_clears(netlist, chosen, ties):
    """Every clear pin must take its reset from the reset logic or a tie."""
    driven = {net for index in chosen for pin, net in netlist.cells[index][2].items() if netlist.is_output(index, pin)}
    outside = [f"{name}/RESET_B" for cell, name, pins in netlist.cells
               if "RESET_B" in pins and pins["RESET_B"] not in driven and pins["RESET_B"] not in ties]
    if outside:
        raise SystemExit(f"FAIL: {len(outside)} clear pins of {netlist.name} take their reset from other logic, "
                         f"such as {outside[0]}")
    return sum(1 for cell, name, pins in netlist.cells if "RESET_B" in pins)


def watched_nets(netlist, chosen):
    inside = set(chosen)
    watched = {}
    for index in chosen:
        for pin, net in netlist.cells[index][2].items():
            if not netlist.is_output(index, pin):
                continue
            kinds = Counter()
            for load, load_pin in netlist.loads.get(net, []):
                cell = netlist.cells[load][0]
                if load_pin == "RESET_B":
                    kinds["reset" if load not in inside else "clear"] += 1
                elif load not in inside:
                    kinds[f"pin:{load_pin}" if not cell.startswith("sg13g2_") else "data"] += 1
            if kinds:
                kind = next((k for k in ("reset", "clear") if kinds[k]), None)
                kind = kind or next((k for k in kinds if k.startswith("pin:")), "data")
                watched[net] = (kind, kinds)
    return watched


def cone_text(netlist, net, depth=0):
    if net in INPUTS or net not in netlist.driver or depth > 3:
        return net
    cell, name, pins = netlist.cells[netlist.driver[net]]
    arguments = [f"{pin}={cone_text(netlist, source, depth + 1)}" for pin, source in pins.items()
                 if pin not in OUTPUT_PINS and pin != "CLK"]
    return f"{family(cell)} {name}({', '.join(arguments)})"


def emit_module(netlist, chosen, ties, watched, level):
    names = {}

    def wire(net):
        if net in INPUTS or net == "clk":
            return net
        if net in ties:
            return f"1'b{ties[net]}"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    for index in chosen:
        cell, name, pins = netlist.cells[index]
        model = MODELS.get(family(cell))
        if model is None:
            raise SystemExit(f"FAIL: no bench model for {cell} ({name}) in the reset logic of {netlist.name}")
        connections = [f".{pin}({wire(net)})" for pin, net in pins.items()]
        if family(cell) in FLOPS:
            connections.append(".SHIFT(scan_en)")
        lines.append(f"  // {name}")
        lines.append(f"  {model} u{index} ({', '.join(connections)});")
    order = list(watched)
    outputs = [f"  assign watched[{i}] = {wire(net)};" for i, net in enumerate(order)]
    text = [f"module reset_network_{level} (", "  input  logic clk,", "  input  logic rst_n,",
            "  input  logic test_mode,", "  input  logic scan_en,",
            f"  output logic [{len(order) - 1}:0] watched", ");", ""]
    text += [f"  wire {n};" for n in names.values()]
    text += [""] + lines + [""] + outputs + ["", "endmodule", ""]
    return "\n".join(text), order


def partition_pin(top, order, pin):
    nets = {pins[pin] for cell, name, pins in top.cells if not cell.startswith("sg13g2_") and pin in pins}
    if len(nets) != 1:
        raise SystemExit(f"FAIL: the partitions' {pin} pins are driven by {len(nets)} nets, the bench takes one")
    net = nets.pop()
    if net in INPUTS:
        return -1, net
    if net not in order:
        raise SystemExit(f"FAIL: the partitions' {pin} pin ({net}) is not in the reset logic of the top")
    return order.index(net), net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    package = ["package reset_network_pkg;", ""]
    modules = []
    for level, path in (("top", arguments.top), ("partition", arguments.partition)):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL: netlist {path} is missing")
        netlist = Netlist(path)
        chosen, ties = reset_logic(netlist)
        clears = check_clears(netlist, chosen, ties)
        watched = watched_nets(netlist, chosen)
        text, order = emit_module(netlist, chosen, ties, watched, level)
        modules.append(text)

        # Report each watched net with its cone
        print(f"{level} ({netlist.name}, {path}): {len(chosen)} cells of reset logic, {clears} clear pins, "
              f"{len(order)} watched nets")
        for net in order:
            kind, loads = watched[net]
            load_text = ", ".join(f"{count} {name}" for name, count in sorted(loads.items()))
            print(f"  {kind:12s} {net}: {cone_text(netlist, net)} -> {load_text}")

        upper = level.upper()
        package.append(f"  localparam int {upper}_WATCHED = {len(order)};")
        package.append(f"  localparam string {upper}_NAMES [{len(order)}] = '{{"
                       + ", ".join('"' + net.replace("\\", "").strip() + '"' for net in order) + "};")
        package.append(f"  localparam string {upper}_KINDS [{len(order)}] = '{{"
                       + ", ".join(f'"{watched[net][0]}"' for net in order) + "};")
        resets = [str(i) for i, net in enumerate(order) if watched[net][0] == "reset"]
        if not resets:
            raise SystemExit(f"FAIL: no reset of the registers found in {netlist.name}")
        package.append(f"  localparam int {upper}_RESETS = {len(resets)};")
        package.append(f"  localparam int {upper}_RESET_INDEX [{len(resets)}] = '{{{', '.join(resets)}}};")
        if level == "top":
            for pin in INPUTS:
                index, net = partition_pin(netlist, order, pin)
                package.append(f"  localparam int PARTITION_{pin.upper()} = {index};")
                print(f"  partition pin {pin} <- {net}")
        package.append("")
    package.append("endpackage")
    (out / "reset_network.sv").write_text("\n".join(package) + "\n\n" + "\n".join(modules))
    print(f"wrote {out / 'reset_network.sv'}")


if __name__ == "__main__":
    sys.exit(main())
