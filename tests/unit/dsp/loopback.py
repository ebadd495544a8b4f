#!/usr/bin/env python3
"""Stimulus for the partition loopback testbench, and the comparison of its log with the reference model.

  loopback.py stimulus FILE SLOTS   write one beam sample per slot
  loopback.py check LOG             compare the sub-band and egress samples of a run, slot by slot
"""

import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import elt  # noqa: E402

BLOCK = elt.BANDS
EGRESS_OFFSET = 384


def saturating_pattern(band, sign):
    """Four input blocks, oldest first, that drive sub-band `band` of the last block to its extreme."""
    coefficients = elt.step_maps(elt.analysis_sources())["output"]
    chosen = np.where(sign * coefficients.T[band] >= 0, elt.SAMPLE_MAX, elt.SAMPLE_MIN)
    # Sources are x_m, x_m-1, x_m-2, x_m-3 in blocks of 32
    return np.concatenate([chosen[96:128], chosen[64:96], chosen[32:64], chosen[0:32]])


def stimulus(path, slots):
    rng = np.random.default_rng(7)
    samples = np.zeros(slots + 2 * BLOCK, dtype=np.int64)
    blocks = len(samples) // BLOCK

    def span(first, last):
        return slice(first * BLOCK, min(last, blocks) * BLOCK)

    samples[span(0, 16)] = rng.integers(elt.SAMPLE_MIN, elt.SAMPLE_MAX + 1, size=samples[span(0, 16)].shape)
    samples[span(16, 20)] = saturating_pattern(5, 1)[: len(samples[span(16, 20)])]
    samples[span(20, 24)] = saturating_pattern(20, -1)[: len(samples[span(20, 24)])]
    sine = span(24, 40)
    samples[sine] = [round(1500 * math.sin(2 * math.pi * 0.137 * n)) for n in range(sine.start, sine.stop)]
    samples[span(45, blocks)] = rng.choice([elt.SAMPLE_MIN, elt.SAMPLE_MAX], size=samples[span(45, blocks)].shape)
    with open(path, "w") as handle:
        handle.write("\n".join(str(int(value)) for value in samples) + "\n")
    print(f"stimulus: {len(samples)} samples in {path}")
    return 0


def check(path):
    with open(path) as handle:
        header = handle.readline().split()
        rows = [[int(field) for field in line.split()] for line in handle if line.strip()]
    slots = len(rows)
    blocks = slots // BLOCK
    taken = np.array([row[1] for row in rows], dtype=np.int64)
    sent = np.array([row[2] for row in rows], dtype=np.int64)
    frame = np.array([row[3] for row in rows], dtype=np.int64)
    egress = np.array([row[4] for row in rows], dtype=np.int64)
    print(f"check: {header[1]} multipliers, {slots} slots")

    # Sub-band samples of block m go out in slot 32(m+3)+k
    s = elt.analysis_array(taken[: blocks * BLOCK])
    expected_sent = np.zeros(slots, dtype=np.int64)
    for m in range(blocks - 3):
        expected_sent[BLOCK * (m + 3): BLOCK * (m + 4)] = s[m]
    # Frames count sub-band blocks: block m, a multiple of 8, starts a frame and goes out in slot block m + 3
    expected_frame = np.array([1 if slot % (8 * BLOCK) == 3 * BLOCK else 0 for slot in range(slots)])

    # The straight-through switch returns block m as q_m; egress slot S carries y[S - 384]
    y = elt.synthesis_array(s[: blocks - 3])
    expected_egress = np.zeros(slots, dtype=np.int64)
    last_egress = min(slots, EGRESS_OFFSET + len(y))
    expected_egress[EGRESS_OFFSET:last_egress] = y[: last_egress - EGRESS_OFFSET]

    failures = 0
    for name, got, want, end in (("sub-band", sent, expected_sent, slots),
                                 ("frame flag", frame, expected_frame, slots),
                                 ("egress", egress, expected_egress, last_egress)):
        bad = np.nonzero(got[:end] != want[:end])[0]
        if len(bad):
            failures += 1
            first = bad[0]
            print(f"check: {name}: {len(bad)} of {end} slots differ, first at slot {first} "
                  f"(got {got[first]}, expected {want[first]})")
        else:
            print(f"check: {name}: {end} slots match")
    saturated = int(np.count_nonzero(np.abs(expected_sent) == elt.SUBBAND_MAX))
    nonzero = int(np.count_nonzero(expected_egress))
    print(f"check: {saturated} saturated sub-band samples and {nonzero} nonzero egress samples expected")
    if nonzero == 0:
        print("check: FAIL (nothing reached the egress)")
        return 1
    print("check: PASS" if failures == 0 else "check: FAIL")
    return 0 if failures == 0 else 1


def main(argv):
    if len(argv) == 3 and argv[0] == "stimulus":
        return stimulus(argv[1], int(argv[2]))
    if len(argv) == 2 and argv[0] == "check":
        return check(argv[1])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
