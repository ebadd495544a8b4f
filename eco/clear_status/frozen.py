#!/usr/bin/env python3
"""Frozen exceptions of the status-clear ECO"""

import argparse
import json
import pathlib
import sys

BEGIN = "# Frozen exceptions, written by eco/clear_status/frozen.py"
END = "# End of frozen exceptions"


def fail(text):
    print(f"frozen: FAIL: {text}")
    sys.exit(1)


def names(edits_path):
    path = pathlib.Path(edits_path)
    if not path.is_file():
        fail(f"no edit list {path}")
    edits = json.loads(path.read_text())
    for key in ("unread", "added_registers"):
        if key not in edits:
            fail(f"the edit list has no {key}")
    removed = sorted(entry["instance"] for entry in edits["unread"])
    added = sorted(entry["instance"] for entry in edits["added_registers"])
    if not removed and not added:
        fail("the edit list removes and adds nothing")
    return removed, added


# Released cells that the patch leaves unread, then flip-flops that it adds to the clock tree
def block(removed, added):
    lines = [BEGIN, "except = ["]
    lines += [f'    "{name}",' for name in removed + added]
    lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    removed, added = names(args.edits)
    config = pathlib.Path(args.config)
    if not config.is_file():
        fail(f"no configuration {config}")
    lines = config.read_text().splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail(f"{config} must hold one '{BEGIN}' and one '{END}' line")
    start = lines.index(BEGIN)
    stop = lines.index(END)
    if stop < start:
        fail(f"the markers of {config} are out of order")
    wanted = block(removed, added)
    print(f"frozen: {len(removed)} released cells removed, {len(added)} flip-flops added")

    if args.check:
        if lines[start:stop + 1] != wanted:
            fail(f"the except list of {config} differs from {args.edits}; run without --check")
        print("frozen: PASS, the except list matches the edit list")
        return
    lines[start:stop + 1] = wanted
    config.write_text("\n".join(lines) + "\n")
    print(f"frozen: wrote {config}")


if __name__ == "__main__":
    main()
