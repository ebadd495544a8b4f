#!/usr/bin/env python3
"""Verdict of a level's sign-off run for make signoff."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--open-on-tool", action="store_true",
                        help="also accept OPEN when every open item is a 'tool:' row, at this level or a block's")
    parser.add_argument("--partial", action="store_true",
                        help="judge a run of some checks alone (--only): PARTIAL passes when those checks do")
    parser.add_argument("--accept", action="append", default=[], metavar="CHECK:ITEM",
                        help="one more open item that may stand, named exactly (a goal missed after three attempts)")
    args = parser.parse_args()

    # Read the run's verdict
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"verdict: FAIL cannot read {args.report}: {error}")
        return 1
    print(f"verdict: {report.get('name', '?')} {verdict}")
    if verdict == "PASS" and not args.partial:
        return 0
    if args.partial:
        if verdict not in ("PARTIAL", "OPEN", "FAIL") or not report.get("not_run"):
            print(f"verdict: FAIL {verdict} where a run of some checks was expected")
            return 1
    elif verdict != "OPEN" or not args.open_on_tool:
        print(f"verdict: FAIL {verdict} is not accepted here")
        return 1

    # Every open item must rest on a fault of the command, or be named
    if report.get("not_run") and not args.partial:
        print(f"verdict: FAIL checks not run: {report['not_run']}")
        return 1
    ran = [name for name, check in checks.items() if check.get("status") not in (None, "not run", "skipped")]
    if args.partial and not ran:
        print("verdict: FAIL no check ran")
        return 1
    failures = 0
    for name, check in checks.items():
        for item in check.get("items", []):
            if item.get("status") in ("pass", "n/a"):
                continue
            reason = item.get("pending") or ""
            named = f"{name}:{item.get('name')}"
            accepted = reason.startswith("tool:") or (name == "levels" and reason == "listed at the block's level") \
                or (named in args.accept and bool(reason))
            print(f"verdict: {'open' if accepted else 'FAIL'} {named}: {reason[:100] or 'no pending row'}")
            failures += not accepted
    if failures:
        print(f"verdict: FAIL {failures} open items rest on no fault of the command")
        return 1
    if args.partial:
        print(f"verdict: the checks that ran pass ({', '.join(ran)})" + (", with the named items open" if args.accept else ""))
    else:
        print("verdict: OPEN on faults of the command" + (" and the named items" if args.accept else "") + " alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
