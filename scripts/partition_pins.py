#!/usr/bin/env python3
# Partition pin table

import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def say(text):
    print(f"partition_pins: {text}", flush=True)


def fail(text):
    raise Failure(text)


# Orientations by their DEF names, with the project's names and the flips they make
ORIENTATIONS = {
    "N": ("R0", False, False),
    "FS": ("MX", False, True),
    "FN": ("MY", True, False),
    "S": ("R180", True, True),
}
OPPOSITE = {"east": "west", "west": "east", "north": "south", "south": "north"}


# Settings of the partition's floorplan
def tcl_list(text, where):
    items = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                fail(f"{where}: unbalanced braces")
            items.append(text[start:index - 1])
            continue
        if char in '"[$\\;':
            fail(f"{where}: cannot read the list element at '{text[index:index + 20]}'")
        start = index
        while index < len(text) and not text[index].isspace():
            if text[index] in "{}":
                fail(f"{where}: brace inside the word '{text[start:index + 1]}'")
            index += 1
        items.append(text[start:index])
    return items


def setting(source, path, name):
    match = re.search(r"^set floorplan\(" + re.escape(name) + r"\) ", source, re.M)
    if not match:
        fail(f"{path}: floorplan({name}) is not set")
    rest = source[match.end():]
    if not rest.startswith("{"):
        fail(f"{path}: floorplan({name}) is not a braced list")
    depth = 0
    for index, char in enumerate(rest):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return tcl_list(rest[1:index], f"{path}: floorplan({name})")
    fail(f"{path}: floorplan({name}) has no closing brace")


def bus_bits(names):
    bits = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            if high < low:
                fail(f"bus range {name} runs upwards")
            bits.extend(f"{base}[{bit}]" for bit in range(high, low - 1, -1))
        else:
            bits.append(name)
    return bits


def read_settings(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        source = handle.read()
    east = setting(source, path, "east_buses")
    if not east or len(east) % 3:
        fail(f"{path}: floorplan(east_buses) is not a list of bus, own pins and feedthrough end")
    buses = []
    for index in range(0, len(east), 3):
        name, own, thru = east[index:index + 3]
        buses.append((name, bus_bits(tcl_list(own, f"{path}: own pins of {name}")), thru))
    west = setting(source, path, "west_ends")
    if not west or len(west) % 2:
        fail(f"{path}: floorplan(west_ends) is not a list of pairs")
    west_ends = dict(zip(west[0::2], west[1::2]))
    test_pins = setting(source, path, "test_pins")
    if not test_pins:
        fail(f"{path}: floorplan(test_pins) is empty")
    for name, _, thru in buses:
        if thru not in west_ends:
            fail(f"{path}: the feedthrough end {thru} of {name} has no west end")
    return buses, west_ends, test_pins


# DEF reading
def check_def_end(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - 4096))
        tail = handle.read().decode("ascii", "replace").split("\n")
    lines = [line.strip() for line in tail if line.strip()]
    if not lines or lines[-1] != "END DESIGN":
        fail(f"{path}: does not end with END DESIGN (truncated?)")


def def_statements(handle, path, first_line, end_marker):
    """Yield (line number, tokens) of each '- ... ;' statement up to the section's END line."""
    tokens = []
    start = None
    number = first_line
    for line in handle:
        number += 1
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith(end_marker) and not tokens:
            return number
        words = stripped.split()
        if words[0] == "-":
            if tokens:
                fail(f"{path}:{number}: new statement before the end of the one at line {start}")
            start = number
        elif not tokens:
            fail(f"{path}:{number}: unparsed line '{stripped}'")
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
        elif tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            yield start, tokens
            tokens = []
    fail(f"{path}: ends inside the section before {end_marker} (truncated?)")


def take_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or len(tokens) < index + 4 or tokens[index + 3] != ")":
        fail(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        fail(f"{where}: unreadable point '{' '.join(tokens[index:index + 4])}'")


def read_def_header(handle, path):
    design = units = die = None
    number = 0
    for line in handle:
        number += 1
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                fail(f"{path}:{number}: DIEAREA is not a rectangle")
            die = [int(value) for point in points for value in point]
        elif words[0] == "PINS" or words[0] == "COMPONENTS":
            if design is None or units is None or die is None:
                fail(f"{path}: DESIGN, UNITS or DIEAREA missing before {words[0]}")
            return design, units, die, words, number
    fail(f"{path}: no PINS or COMPONENTS section (truncated?)")


def parse_def_pin(start, tokens, path, units):
    where = f"{path}:{start}"
    name = tokens[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "special": False}
    location = None
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{where}: unparsed token '{tokens[index]}' in pin {name}")
        key = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key == "PORT":
            if location is not None:
                fail(f"{where}: pin {name} has more than one placed port")
        elif key == "LAYER":
            layer = tokens[index]
            x1, y1, index = take_point(tokens, index + 1, where)
            x2, y2, index = take_point(tokens, index, where)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, index = take_point(tokens, index, where)
            orient = tokens[index]
            index += 1
            if orient != "N":
                fail(f"{where}: pin {name} has orientation {orient}, which this script does not place")
            location = (x, y)
        else:
            fail(f"{where}: unparsed keyword '+ {key}' in pin {name}")
    if location is None:
        fail(f"{where}: pin {name} is not placed")
    if not shapes:
        fail(f"{where}: pin {name} has no shape")
    if pin["direction"] is None:
        fail(f"{where}: pin {name} has no direction")
    scale = float(units)
    pin["shapes"] = [(layer, (x1 + location[0]) / scale, (y1 + location[1]) / scale,
                      (x2 + location[0]) / scale, (y2 + location[1]) / scale)
                     for layer, x1, y1, x2, y2 in shapes]
    return pin


def read_partition_def(path):
    check_def_end(path)
    with open(path) as handle:
        design, units, die, words, number = read_def_header(handle, path)
        while words[0] != "PINS":
            for line in handle:
                number += 1
                words = line.split() or [""]
                if words[0] == "PINS":
                    break
            else:
                fail(f"{path}: no PINS section")
        declared = int(words[1])
        pins = {}
        for start, tokens in def_statements(handle, path, number, "END PINS"):
            pin = parse_def_pin(start, tokens, path, units)
            if pin["name"] in pins:
                fail(f"{path}:{start}: pin {pin['name']} appears twice")
            pins[pin["name"]] = pin
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    if die[0] != 0 or die[1] != 0:
        fail(f"{path}: the die does not start at the origin")
    return design, die[2] / units, die[3] / units, pins


# LEF reading
def read_partition_lef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = size = None
    pins = {}
    pin = None
    layer = None
    section = "top"
    skip_words = ("ANTENNA", "SHAPE", "CLASS", "FOREIGN", "SYMMETRY", "SITE", "ORIGIN", "VERSION",
                  "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS", "TAPERRULE", "PROPERTY")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        where = f"{path}:{number}"
        if section == "obs":
            if words == ["END"]:
                section = "macro"
            continue
        if words[0] == "MACRO":
            design = words[1]
            section = "macro"
        elif words[0] == "SIZE" and section == "macro":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section == "macro":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "special": False}
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "PORT" and pin:
            layer = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if layer is None:
                fail(f"{where}: RECT before LAYER in pin {pin['name']}")
            values = [float(value) for value in words[1:5]]
            pin["shapes"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
        elif words == ["END"] and pin:
            pass
        elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
            if not pin["shapes"] or pin["direction"] is None:
                fail(f"{where}: pin {pin['name']} has no shape or no direction")
            pins[pin["name"]] = pin
            pin = None
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and words[1] in (design, "UNITS"):
            section = "top"
        elif words == ["END", "LIBRARY"]:
            section = "done"
        elif words[0].startswith(skip_words):
            pass
        else:
            fail(f"{where}: unparsed line '{line}'")
    if section != "done":
        fail(f"{path}: does not end with END LIBRARY (truncated?)")
    if design is None or size is None:
        fail(f"{path}: no MACRO or SIZE")
    if pin is not None:
        fail(f"{path}: pin {pin['name']} is not closed")
    return design, size[0], size[1], pins


# Placement of the partition in the top
def read_instances(path, master):
    check_def_end(path)
    instances = []
    with open(path) as handle:
        design, units, die, words, number = read_def_header(handle, path)
        while words[0] != "COMPONENTS":
            for line in handle:
                number += 1
                words = line.split() or [""]
                if words[0] == "COMPONENTS":
                    break
            else:
                fail(f"{path}: no COMPONENTS section")
        declared = int(words[1])
        count = 0
        for start, tokens in def_statements(handle, path, number, "END COMPONENTS"):
            count += 1
            if len(tokens) < 3 or tokens[2] != master:
                continue
            where = f"{path}:{start}"
            name = tokens[1]
            if "FIXED" in tokens:
                index = tokens.index("FIXED")
            elif "PLACED" in tokens:
                index = tokens.index("PLACED")
            else:
                fail(f"{where}: instance {name} of {master} is not placed")
            x, y, index = take_point(tokens, index + 1, where)
            orient = tokens[index] if index < len(tokens) else ""
            if orient not in ORIENTATIONS:
                fail(f"{where}: instance {name} has orientation {orient}, which this script does not place")
            instances.append({"name": name, "x": x / units, "y": y / units, "orient": orient})
    if count != declared:
        fail(f"{path}: COMPONENTS declares {declared}, {count} read")
    if not instances:
        fail(f"{path}: no instance of {master}")
    instances.sort(key=lambda instance: (-instance["y"], instance["x"]))
    return design, instances


# Geometry
def place_pin(pin, width, height, where):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    if len(pin["shapes"]) != 1:
        fail(f"{where}: pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
    tolerance = 0.0005
    edges = []
    if abs(x2 - width) < tolerance:
        edges.append(("east", width, (y1 + y2) / 2))
    if abs(x1) < tolerance:
        edges.append(("west", 0.0, (y1 + y2) / 2))
    if abs(y2 - height) < tolerance:
        edges.append(("north", (x1 + x2) / 2, height))
    if abs(y1) < tolerance:
        edges.append(("south", (x1 + x2) / 2, 0.0))
    if len(edges) != 1:
        fail(f"{where}: pin {pin['name']} touches {len(edges)} edges of the partition, so it cannot be placed")
    edge, x, y = edges[0]
    return {"edge": edge, "layer": layer, "x": x, "y": y}


def in_top(spot, instance, width, height):
    _, flip_x, flip_y = ORIENTATIONS[instance["orient"]]
    x = instance["x"] + (width - spot["x"] if flip_x else spot["x"])
    y = instance["y"] + (height - spot["y"] if flip_y else spot["y"])
    edge = spot["edge"]
    if (flip_x and edge in ("east", "west")) or (flip_y and edge in ("north", "south")):
        edge = OPPOSITE[edge]
    return {"edge": edge, "x": x, "y": y}


def ranks(points):
    """Rank of each pin along its edge: north to south on a side edge, east to west on the others."""
    by_edge = {}
    for name, point in points.items():
        by_edge.setdefault(point["edge"], []).append(name)
    found = {}
    for edge, names in by_edge.items():
        if edge in ("east", "west"):
            names.sort(key=lambda name: -points[name]["y"])
        else:
            names.sort(key=lambda name: -points[name]["x"])
        for rank, name in enumerate(names, 1):
            found[name] = rank
    return found


# Document
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the partition's pin table in its four placed contexts.")
    parser.add_argument("--partition", required=True, help="partition DEF or LEF")
    parser.add_argument("--top", required=True, help="top DEF")
    parser.add_argument("--settings", required=True, help="partition floorplan settings (setup.tcl)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    for path in (options.partition, options.top, options.settings):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing file {path}")

    # Read the inputs
    say(f"settings: {options.settings}")
    buses, west_ends, test_pins = read_settings(options.settings)
    say(f"partition: {options.partition}")
    if options.partition.endswith(".lef"):
        design, width, height, pins = read_partition_lef(options.partition)
    else:
        design, width, height, pins = read_partition_def(options.partition)
    say(f"{design}: {width:.2f} by {height:.2f} um, {len(pins)} pins")
    say(f"top: {options.top}")
    top, instances = read_instances(options.top, design)
    say(f"{top}: " + ", ".join(f"{item['name']} {ORIENTATIONS[item['orient']][0]}" for item in instances))

    # Order the pins as the spine does
    groups = []
    for name, own, thru in buses:
        order = []
        for index, bit in enumerate(own):
            thru_bit = f"{thru}[{len(own) - 1 - index}]"
            west_bit = f"{west_ends[thru]}[{len(own) - 1 - index}]"
            order.extend([bit, thru_bit, west_bit])
        groups.append((name, order))
    groups.append(("clock, reset and test", list(test_pins)))
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    listed = [name for _, order in groups for name in order]
    for name in listed:
        if name not in pins:
            fail(f"pin {name} of the floorplan settings is not in {options.partition}")
        if listed.count(name) > 1:
            fail(f"pin {name} appears twice in the floorplan settings")
    for name in pins:
        if name not in listed and name not in supplies:
            fail(f"pin {name} belongs to no group of the floorplan settings, so it cannot be placed")

    # Place every signal pin in its own frame and in each instance
    where = options.partition
    spots = {name: place_pin(pins[name], width, height, where) for name in listed}
    placed = {instance["name"]: {name: in_top(spot, instance, width, height) for name, spot in spots.items()}
              for instance in instances}
    own_ranks = ranks(spots)
    placed_ranks = {name: ranks(points) for name, points in placed.items()}

    # Check that each own pin sits beside its feedthrough bit
    pitches = set()
    for name, own, thru in buses:
        for index, bit in enumerate(own):
            thru_bit = f"{thru}[{len(own) - 1 - index}]"
            west_bit = f"{west_ends[thru]}[{len(own) - 1 - index}]"
            if spots[bit]["edge"] != "east" or spots[thru_bit]["edge"] != "east":
                fail(f"{bit} and {thru_bit} are not both on the east edge")
            if spots[west_bit]["edge"] != "west" or abs(spots[west_bit]["y"] - spots[thru_bit]["y"]) > 0.0005:
                fail(f"{west_bit} is not on the west edge at the height of {thru_bit}")
            if not spots[bit]["layer"] == spots[thru_bit]["layer"] == spots[west_bit]["layer"]:
                fail(f"{bit}, {thru_bit} and {west_bit} are not on one layer")
            pitches.add(round(spots[bit]["y"] - spots[thru_bit]["y"], 3))
    if len(pitches) != 1:
        fail(f"own pins and feedthrough bits are spaced {sorted(pitches)} um apart, not one pitch")
    pitch = pitches.pop()

    # Jogs between the columns: a west instance's own pin and the east instance's west end in the same row
    jogs = {}
    rows_of = {}
    for instance in instances:
        rows_of.setdefault(round(instance["y"], 3), []).append(instance)
    for row in rows_of.values():
        if len(row) != 2:
            continue
        west, east = sorted(row, key=lambda instance: instance["x"])
        found = set()
        gap = set()
        for name, own, thru in buses:
            for index, bit in enumerate(own):
                west_bit = f"{west_ends[thru]}[{len(own) - 1 - index}]"
                here = placed[west["name"]][bit]
                there = placed[east["name"]][west_bit]
                found.add(round(there["y"] - here["y"], 3))
                gap.add(round(there["x"] - here["x"], 3))
        jogs[(west["name"], east["name"])] = (sorted(found), sorted(gap))

    # Write the document
    names = [instance["name"] for instance in instances]
    header = ["pin", "dir", "edge", "layer", "own x, y (#)"] + \
        [f"{item['name']} {ORIENTATIONS[item['orient']][0]}" for item in instances]
    lines = [f".. Generated by scripts/partition_pins.py from {options.run}, commit {options.commit}. Do not edit.",
             ""]
    lines += [
        f"The partition is {width:.2f} um by {height:.2f} um. Positions are in um, at the middle of the pin where it",
        "meets the edge, in the partition's own frame and in the top's frame for each instance. The number after a",
        "position is the pin's place along its edge, counted north to south on the east and west edges and east to",
        "west on the north and south edges. Each own bus pin is followed by the feedthrough bit that carries the same",
        "bit for the west instance and by that feedthrough's west end.",
        "",
    ]
    for title, order in groups:
        heading = f"``{title}``" if " " not in title else title.capitalize()
        lines += [heading, "^" * len(heading), ""]
        rows = []
        for pin_name in order:
            spot = spots[pin_name]
            row = [pin_name, {"INPUT": "in", "OUTPUT": "out"}.get(pins[pin_name]["direction"], "inout"),
                   spot["edge"], spot["layer"], f"{spot['x']:.2f}, {spot['y']:.2f} ({own_ranks[pin_name]})"]
            for name in names:
                point = placed[name][pin_name]
                letter = point["edge"][0].upper()
                row.append(f"{point['x']:.2f}, {point['y']:.2f} ({letter}{placed_ranks[name][pin_name]})")
            rows.append(row)
        lines += table(header, rows) + [""]

    # Supply pins
    lines += ["Supply", "^^^^^^", ""]
    rows = []
    for name in supplies:
        shapes = pins[name]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        row = [name, pins[name]["use"].lower(), " ".join(layers), str(len(shapes)),
               f"{centres[0]:.2f} to {centres[-1]:.2f}"]
        for instance in instances:
            _, flip_x, _ = ORIENTATIONS[instance["orient"]]
            xs = sorted(instance["x"] + (width - centre if flip_x else centre) for centre in centres)
            row.append(f"{xs[0]:.2f} to {xs[-1]:.2f}")
        rows.append(row)
    lines += table(["pin", "use", "layer", "straps", "own x"] + [f"{name} x" for name in names], rows) + [""]
    lines += ["The supply pins are straps across the whole height of the partition. Only their x positions are given.",
              ""]

    # Mirroring
    lines += ["Mirroring", "^^^^^^^^^", ""]
    order_text = {}
    for instance in instances:
        seen = []
        for name, own, _ in buses:
            seen.append((placed[instance["name"]][own[0]]["y"], name))
        order_text[instance["name"]] = ", ".join(f"``{name}``" for _, name in sorted(seen, reverse=True))
    mirrored = [item["name"] for item in instances if ORIENTATIONS[item["orient"]][2]]
    upright = [item["name"] for item in instances if not ORIENTATIONS[item["orient"]][2]]
    text = []
    if upright:
        text.append(f"From north to south the buses meet the channel in the order {order_text[upright[0]]} "
                    f"at {' and '.join(f'``{name}``' for name in upright)}.")
    if mirrored:
        text.append(f"The mirrored {' and '.join(f'``{name}``' for name in mirrored)} present the same edge upside "
                    f"down, {order_text[mirrored[0]]}, with every bit of every bus in reverse order as well.")
    text.append("The spine's south half is a mirror of its north half, so it expects exactly that order from the "
                "south pair, and no bus crosses another on its way to the spine.")
    text.append(f"Each own pin lies one pitch ({pitch:.2f} um) north of its feedthrough bit in the partition's "
                "frame, on the same layer, and the feedthrough's west end lies at the height of its east end.")
    for (west, east), (found, gap) in jogs.items():
        if len(found) == 1 and abs(abs(found[0]) - pitch) < 0.0005:
            way = "south" if found[0] < 0 else "north"
            text.append(f"Across the channel from ``{west}`` to ``{east}`` ({', '.join(f'{value:.2f}' for value in gap)} "
                        f"um), every own pin meets the west end of its bit one pitch {way}, on the same layer.")
        else:
            steps = ", ".join(f"{value:+.2f}" for value in found)
            text.append(f"Across the channel from ``{west}`` to ``{east}`` the own pins meet the west ends of their "
                        f"bits at {steps} um in y, which is not one pitch.")
    text.append("The mirror turns the direction of the jog and nothing else.")
    words = " ".join(text).split()
    line = ""
    for word in words:
        if len(line) + len(word) + 1 > 110:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines += [line, ""]

    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    temporary = options.output + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, options.output)
    say(f"{len(listed)} signal pins and {len(supplies)} supply pins in {len(instances)} instances: {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"partition_pins: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)
    except (OSError, ValueError, IndexError) as error:
        print(f"partition_pins: FAIL {type(error).__name__}: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
