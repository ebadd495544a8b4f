#!/usr/bin/env python3
"""Leakage of each level's power check against release 1.2.1's, at the typical corner and at 125 C.

Release 1.3 lowers power and must not raise leakage. Each argument pairs a sign-off run folder with the level
and corner that it measured; the script fails when a run's leakage_power_mw is above release 1.2.1's, or when
a run, its report or the figure is missing.

    leakage_check.py beam_port:typ=build/signoff/beam_port beam_port:slow=build/signoff/beam_port_slow ...
"""
import json
import sys

# Release 1.2.1's leakage_power_mw (run 044: its own layouts, the workload's steady window, west activity)
REFERENCE = {
    ("beam_port", "typ"): 0.011043903977530928,
    ("beam_port", "slow"): 0.049746996031729135,
    ("channelizer", "typ"): 0.005176635851341163,
    ("channelizer", "slow"): 0.02338335649180708,
}


def main(arguments):
    if not arguments:
        print("leakage: FAIL no run given")
        return 1
    failures = 0
    for argument in arguments:
        try:
            key, folder = argument.split("=", 1)
            level, corner = key.split(":")
            reference = REFERENCE[(level, corner)]
        except (ValueError, KeyError):
            print(f"leakage: FAIL unreadable argument {argument}")
            failures += 1
            continue
        try:
            with open(f"{folder}/report.json") as handle:
                figure = float(json.load(handle)["figures"]["leakage_power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"leakage: FAIL {level} at {corner}: cannot read leakage_power_mw in {folder}: {error!r}")
            failures += 1
            continue
        change = 100.0 * (figure / reference - 1.0)
        verdict = "pass" if figure <= reference else "FAIL"
        print(f"leakage: {verdict} {level} at {corner}: {figure * 1000:.3f} uW against {reference * 1000:.3f} uW "
              f"in release 1.2.1 ({change:+.1f}%)")
        failures += figure > reference
    print(f"leakage: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
