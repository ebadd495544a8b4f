#!/usr/bin/env python3
# Subsystem power from the level runs

import argparse
import csv
import json
import os
import re
import sys


class Failure(Exception):
    pass


def say(text):
    print(f"power_subsystem: {text}", flush=True)


def fail(text):
    raise Failure(text)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["power"]
        power = float(check["figures"]["power_mw"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw from {path}: {error!r}")
    if check.get("status") not in ("pass", "open"):
        fail(f"{path}: the power check says {check.get('status')}")
    return report, check, power


def window_of(check):
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from (\d+) to (\d+) ns", note)
        if match:
            return f"{match.group(1)} to {match.group(2)} ns"
    return "whole run"


def counted_note(check, cell):
    pattern = re.compile(r"each " + re.escape(cell) + r" counts with the ([\d.]+) mW of its own run")
    for note in check.get("notes", []):
        match = pattern.search(note)
        if match:
            return float(match.group(1))
    return None


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for number, row in enumerate(reader, start=2):
                try:
                    rows.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}:{number}: unreadable row")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no instance")
    return rows


def pending_row(path, key):
    """The reason of the pending row under exactly this key, if there is one."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        name, _, reason = line.partition(" ")
        if name == key and reason.strip():
            return reason.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description="Subsystem power: two west and two east partitions and the spine")
    parser.add_argument("--west", required=True, help="sign-off run folder of the partition with a west instance's activity")
    parser.add_argument("--east", required=True, help="sign-off run folder of the partition with an east instance's activity")
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--west-copies", type=int, default=2)
    parser.add_argument("--east-copies", type=int, default=2)
    parser.add_argument("--max", type=float, metavar="MW", help="fail when the total exceeds this")
    parser.add_argument("--accept", metavar="KEY",
                        help="let a total above --max stand when signoff/pending holds a row under this key")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list for --accept")
    args = parser.parse_args()

    # Partition runs
    west_report, west_check, west = read_report(args.west)
    east_report, east_check, east = read_report(args.east)
    cell = west_report.get("top")
    if not cell or east_report.get("top") != cell:
        fail(f"the partition runs are of {cell!r} and {east_report.get('top')!r}")
    say(f"partition {cell}, west run {west:.3f} mW ({window_of(west_check)})")
    say(f"partition {cell}, east run {east:.3f} mW ({window_of(east_check)})")

    # What the top counted for its partition copies
    _, top_check, top = read_report(args.top)
    rows = read_instances(args.top)
    copies = [row for row in rows if row[1] == cell]
    if len(copies) != args.west_copies + args.east_copies:
        fail(f"the top has {len(copies)} instances of {cell}, not {args.west_copies + args.east_copies}")
    # Power beyond the instance table is what the top added for its hardened blocks, from their runs or its settings
    in_table = sum(row[2] for row in copies)
    beyond = top - sum(row[2] for row in rows)
    if beyond < -1e-6 * top:
        fail(f"the top's instance table sums to {top - beyond:.4f} mW, above its power_mw of {top:.4f}")
    counted = max(in_table + beyond, 0.0)
    note = counted_note(top_check, cell)
    if note is not None and abs(counted - note * len(copies)) > 0.005 * len(copies) + 1e-6:
        fail(f"the top counted {counted:.3f} mW for {len(copies)} copies, but its report says {note} mW each")
    if abs(counted / len(copies) - west) > 0.005:
        say(f"note: the top counted {counted / len(copies):.3f} mW for each copy, not the west run's {west:.3f} mW")
    spine = top - counted
    say(f"top {top:.3f} mW ({window_of(top_check)}), of which {counted:.3f} mW for "
        f"{len(copies)} copies of {cell} ({', '.join(sorted(row[0] for row in copies))})")

    # Windows must agree
    windows = {window_of(check) for check in (west_check, east_check, top_check)}
    if len(windows) != 1:
        fail(f"the runs count activity over different windows: {sorted(windows)}")

    # Sum
    total = args.west_copies * west + args.east_copies * east + spine
    print(f"{'part':<24}{'mW':>10}")
    print(f"{f'{args.west_copies} x west {cell}':<24}{args.west_copies * west:>10.3f}")
    print(f"{f'{args.east_copies} x east {cell}':<24}{args.east_copies * east:>10.3f}")
    print(f"{'spine':<24}{spine:>10.3f}")
    print(f"{'subsystem':<24}{total:>10.3f}")
    if args.max is not None and total > args.max:
        row = pending_row(args.pending, args.accept) if args.accept else None
        if row:
            say(f"open: subsystem {total:.3f} mW exceeds {args.max:.3f} mW, accepted under the pending row "
                f"{args.accept}: {row[:100]}")
            return 0
        say(f"FAIL subsystem {total:.3f} mW exceeds {args.max:.3f} mW")
        return 1
    if args.max is not None:
        say(f"pass: subsystem {total:.3f} mW is within {args.max:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
