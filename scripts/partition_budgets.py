#!/usr/bin/env python3
# Partition budget table

import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def say(text):
    print(f"partition_budgets: {text}", flush=True)


def fail(text):
    raise Failure(text)


# Classes that every placed instance must show, by corner
REQUIRED = {
    "slow": ["own inputs", "own outputs", "feedthrough east in", "feedthrough west out", "feedthrough west in",
             "feedthrough east out", "feedthrough"],
    "fast": ["own inputs", "feedthrough inputs"],
}
CLOCK_CLASSES = ["clock pin, transition", "clock pin, insertion"]

NUMBER = r"-?\d+(?:\.\d+)?"
CLASS_LINE = re.compile(
    r"^(PASS|FAIL) (\S+)\s+(.+?)\s+(\d+) (pins|bits)\s+(\S+)\s+(-|" + NUMBER + r")\s+"
    r"(<=|>=|in|within)\s+(" + NUMBER + r"(?:\s*(?:\.\.|to|,)\s*" + NUMBER + r")?|\[" + NUMBER + r",\s*" + NUMBER +
    r"\])(?:\s+\(([^()]*)\))?((?:; [^;]+)*)$")
STATIONS_LINE = re.compile(
    r"^(PASS|FAIL) (\S+)\s+(upstream|downstream|ingress|egress)\s+(\d+) of (\d+) bits take (.+) edges, "
    r"planned (\d+)(?:; not between the ends: .*)?$")
IDENTICAL_LINE = re.compile(r"^(PASS|FAIL) (upstream|downstream|ingress|egress): identical edges on all four beams "
                            r"\(([\d ,no]*)\)$")
PERIOD_LINE = re.compile(r"^(PASS|FAIL) clock period (" + NUMBER + r") ns, budget table (" + NUMBER + r") ns$")
MEAN_LINE = re.compile(r"^timing: (\S+): mean clock arrival (" + NUMBER + r") ns$")
VERDICT_LINE = re.compile(r"^timing: (PASS|FAIL) budgets at (slow|fast)(?::.*)?$")


def read_log(path, corner):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing file {path}")
    say(f"{corner}: {path}")
    results = []
    means = {}
    verdict = None
    warnings = 0
    period = None
    in_plan = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if verdict is not None:
            fail(f"{where}: line after the verdict: '{line}'")

        # The bus plan that the slow run prints runs up to its next progress line
        if in_plan:
            if not line.startswith("timing: "):
                continue
            in_plan = False
        if line.startswith("timing: bus plan: "):
            in_plan = True
            continue

        match = VERDICT_LINE.match(line)
        if match:
            if match.group(2) != corner:
                fail(f"{where}: verdict of the {match.group(2)} corner in the {corner} log")
            verdict = match.group(1)
            continue
        match = MEAN_LINE.match(line)
        if match:
            means[match.group(1)] = float(match.group(2))
            continue
        if line.startswith("timing: "):
            if re.match(r"^timing: (FAIL|PASS)\b", line):
                fail(f"{where}: unparsed verdict '{line}'")
            continue
        if line.startswith("Warning: "):
            warnings += 1
            continue
        if line.startswith("     miss: "):
            if not results or results[-1]["result"] != "FAIL":
                fail(f"{where}: miss line without a failing result before it")
            results[-1]["misses"].append(line.strip()[len("miss: "):])
            continue
        match = PERIOD_LINE.match(line)
        if match:
            period = (match.group(1), float(match.group(2)), float(match.group(3)))
            continue
        if STATIONS_LINE.match(line) or IDENTICAL_LINE.match(line):
            continue
        match = CLASS_LINE.match(line)
        if match:
            result, instance, label, count, unit, measure, value, relation, limit, worst, notes = match.groups()
            if instance not in means:
                fail(f"{where}: {instance} has no mean clock arrival before its results")
            name = label.split(",")[0].strip() if not label.startswith("clock pin") else label.strip()
            results.append({
                "corner": corner, "result": result, "instance": instance, "label": label.strip(), "class": name,
                "count": int(count), "unit": unit, "measure": measure,
                "value": None if value == "-" else float(value), "relation": relation, "limit": limit.strip(),
                "worst": worst, "notes": [note.strip() for note in notes.split(";") if note.strip()],
                "misses": [],
            })
            continue
        fail(f"{where}: unparsed line '{line}'")
    if verdict is None:
        fail(f"{path}: no verdict line (the run did not finish)")
    failed = [item for item in results if item["result"] == "FAIL"]
    if period and period[0] == "FAIL":
        failed.append(period)
    if (verdict == "PASS") != (not failed):
        fail(f"{path}: verdict {verdict} does not agree with {len(failed)} failing results")
    if corner == "slow" and period is None:
        fail(f"{path}: no clock period check")
    return results, means, verdict, warnings


def cell(item):
    if item is None:
        return "missing"
    if item["value"] is None:
        text = "none measured"
    else:
        text = f"{item['value']:.3f}"
        if item["worst"]:
            text += f" at ``{item['worst']}``"
    unit = item["unit"][:-1] if item["count"] == 1 else item["unit"]
    details = [f"{item['count']} {unit}"] + item["notes"]
    text += f" ({', '.join(details)})"
    if item["result"] == "FAIL":
        text = "**FAIL** " + text
        if item["misses"]:
            text += ", misses: " + ", ".join(f"``{miss}``" for miss in item["misses"][:3])
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the partition budgets measured in the placed contexts.")
    parser.add_argument("--slow", required=True, help="budget log of the slow corner")
    parser.add_argument("--fast", required=True, help="budget log of the fast corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Read both corners
    logs = {}
    for corner, path in (("slow", options.slow), ("fast", options.fast)):
        logs[corner] = read_log(path, corner)
    instances = list(logs["slow"][1])
    if sorted(instances) != sorted(logs["fast"][1]):
        fail(f"the corners list different instances: {sorted(instances)} and {sorted(logs['fast'][1])}")
    if len(instances) != 4:
        fail(f"{len(instances)} placed instances found, four expected")

    # Every class in every instance
    found = {}
    for corner, (results, _, _, _) in logs.items():
        for item in results:
            key = (corner, item["label"], item["instance"])
            if key in found:
                fail(f"{corner}: {item['label']} of {item['instance']} appears twice")
            found[key] = item
    rows = []
    for corner, classes in REQUIRED.items():
        labels = []
        for item in logs[corner][0]:
            if item["class"] in classes and item["label"] not in labels:
                labels.append(item["label"])
        for name in classes:
            if not any(label.split(",")[0].strip() == name for label in labels):
                fail(f"{corner}: class '{name}' is missing")
        for label in labels:
            for instance in instances:
                if (corner, label, instance) not in found:
                    fail(f"{corner}: class '{label}' is missing for {instance}")
            rows.append((corner, label))
    clock_rows = []
    for corner in REQUIRED:
        for item in logs[corner][0]:
            if item["class"].startswith("clock pin") and (corner, item["label"]) not in clock_rows:
                clock_rows.append((corner, item["label"]))
    unknown = [item["label"] for corner in REQUIRED for item in logs[corner][0]
               if item["class"] not in REQUIRED[corner] and not item["class"].startswith("clock pin")]
    if unknown:
        fail(f"unknown budget classes: {', '.join(sorted(set(unknown)))}")
    for corner, label in clock_rows:
        for instance in instances:
            if (corner, label, instance) not in found:
                fail(f"{corner}: class '{label}' is missing for {instance}")

    # Write the document
    lines = [f".. Generated by scripts/partition_budgets.py from {options.run}, commit {options.commit}. Do not edit.",
             ""]
    lines += [
        "Each entry is the worst pin of its class in one placed instance, in ns from that instance's mean clock",
        "arrival, with the number of pins checked and those the top holds or leaves without a path. The feedthroughs",
        "of the west instances are tied and unloaded at the top, so none of their pins is measured.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 6 12 " + " ".join(["16"] * len(instances)),
        "",
        "   * - class",
        "     - corner",
        "     - budget",
    ]
    lines += [f"     - ``{instance}``" for instance in instances]
    for corner, label in rows + clock_rows:
        sample = found[(corner, label, instances[0])]
        lines += [f"   * - {label}", f"     - {corner}", f"     - {sample['measure']} {sample['relation']} {sample['limit']}"]
        lines += [f"     - {cell(found[(corner, label, instance)])}" for instance in instances]
    for label in CLOCK_CLASSES:
        if not any(row_label == label for _, row_label in clock_rows):
            lines += [f"   * - {label}", "     - slow", "     - not in the check"]
            lines += ["     - not measured" for _ in instances]
    lines += [""]

    # Mean clock arrival
    lines += [
        "The mean clock arrival of each instance, from which the figures above count, is midway between the early and",
        "late arrival at its registers.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - corner",
    ]
    lines += [f"     - ``{instance}``" for instance in instances]
    for corner in REQUIRED:
        lines += [f"   * - {corner}"]
        lines += [f"     - {logs[corner][1][instance]:.3f} ns" for instance in instances]
    lines += [""]

    verdicts = ", ".join(f"{logs[corner][2]} at {corner}" for corner in REQUIRED)
    failing = sum(1 for item in found.values() if item["result"] == "FAIL")
    warnings = sum(logs[corner][3] for corner in REQUIRED)
    text = f"Verdicts of the check: {verdicts}"
    text += f", with {failing} failing {'row' if failing == 1 else 'rows'}." if failing else "."
    if warnings:
        text += f" The timer printed {warnings} warnings."
    lines += [text, ""]

    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    temporary = options.output + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, options.output)
    if not clock_rows:
        say("clock pin budgets are not in the logs; listed as not measured")
    say(f"{len(rows) + len(clock_rows)} classes in {len(instances)} instances, {failing} failing: {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"partition_budgets: FAIL {error}", file=sys.stderr, flush=True)
        sys.exit(1)
    except (OSError, ValueError) as error:
        print(f"partition_budgets: FAIL {type(error).__name__}: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
