#!/usr/bin/env python3
# Reference model checks

import math
import os
import signal
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channelizer as ch  # noqa: E402
import elt  # noqa: E402

GUARANTEED_BOUND = 10
OBSERVED_BOUND = 3
FAILURES = []


def check(name, condition, detail=""):
    print(f"  {'ok  ' if condition else 'FAIL'} {name}" + (f" ({detail})" if detail else ""), flush=True)
    if not condition:
        FAILURES.append(name)


def section(title):
    print(f"{title}", flush=True)


# slot timing, written out independently of the model
def slot_cycles(multipliers, cycles):
    return [c for c in range(cycles) if (c * multipliers) % 16 + multipliers >= 16]


def first_control_slot(multipliers, cycle):
    while (cycle * multipliers) % 16 + multipliers >= 16:
        cycle += 1
    return cycle


def egress_words(expected, beam):
    return [(int(line) >> (14 * beam)) & 0x3FFF for line in expected]


def egress_samples(expected, beam, start=0):
    words = egress_words(expected, beam)
    ticks = [t for t in range(start, len(words)) if words[t] >> 12 == 2]
    return np.array(ticks), np.array([ch.signed12(words[t]) for t in ticks], dtype=np.int64)


def status_words(expected, beam):
    words = egress_words(expected, beam)
    return [(t, w & 0xFFF) for t, w in enumerate(words) if w >> 12 == 3]


def status_ticks(multipliers, zero, cycles):
    slots = slot_cycles(multipliers, cycles)
    ticks = []
    for s in range(160, len(slots), 256):
        launch = first_control_slot(multipliers, slots[s] + 1)
        send = first_control_slot(multipliers, launch + 6)
        if send + 2 < cycles:
            ticks.append(zero + send + 2)
    return ticks


def completion_cycle(multipliers, presented):
    """Cycle in which the spine takes a control word presented in cycle 'presented' (empty queue)."""
    return first_control_slot(multipliers, presented + 3) + 3


def first_frame_after(multipliers, cycle, cycles):
    slots = slot_cycles(multipliers, cycles)
    for j, s in enumerate(range(160, len(slots), 256)):
        if slots[s] > cycle:
            return j, slots[s]
    raise ValueError("no frame start")


# arithmetic tables
def check_tables():
    section("tables")
    window = [1 / (2 * math.sqrt(2)) - math.cos((t + 0.5) * math.pi / 64) / 2 for t in range(128)]
    reference = [int(math.copysign(math.floor(abs(w) * 32768 + 0.5), w)) for w in window]
    check("window hq from its formula", list(elt.HQ) == reference)
    check("window end values", (elt.HQ[0], elt.HQ[63], elt.HQ[127]) == (-4794, 27964, -4794),
          f"{elt.HQ[0]} {elt.HQ[63]} {elt.HQ[127]}")

    def quantized(angles):
        z = np.exp(1j * np.array(angles)) * 65536
        return list(np.round(z.real).astype(int)), list(np.round(z.imag).astype(int))

    pre = quantized([-math.pi * (4 * n + 1) / 128 for n in range(16)])
    post = quantized([-math.pi * k / 32 for k in range(16)])
    check("pre-twiddles", [list(elt.PRE[0]), list(elt.PRE[1])] == [pre[0], pre[1]])
    check("post-twiddles", [list(elt.POST[0]), list(elt.POST[1])] == [post[0], post[1]])
    stages = all([list(elt.STAGE[h][0]), list(elt.STAGE[h][1])] == list(quantized([-math.pi * i / h for i in range(h)]))
                  for h in (8, 4, 2, 1))
    check("stage twiddles", stages)


def check_core():
    section("transform core")
    rng = np.random.default_rng(11)
    inputs = elt.core_vector_inputs(4000, 5)
    fixed = elt.core_d_array(inputs)
    n = np.arange(32)
    matrix = np.cos(math.pi / 32 * np.outer(n + 0.5, n + 0.5)) / 16
    error = np.abs(fixed - inputs @ matrix.T).max()
    check("core D equals DCT-IV / 16 within 3 LSB", error <= 3, f"max deviation {error:.2f}")
    check("core D is its own inverse up to 1/16",
          np.abs(elt.core_d_float(elt.core_d_float(inputs)) - inputs / 16).max() < 1e-9)
    single = rng.integers(-60000, 60000, 32)
    check("list interface", elt.core_d(list(single)) == list(elt.core_d_array(single)))

    path = os.path.join(tempfile.mkdtemp(prefix="core_vectors_"), "core.hex")
    elt.write_core_vectors(900, path, seed=3)
    rows = [line.split() for line in open(path)]
    values = np.array([[int(word, 16) for word in row] for row in rows], dtype=np.int64)
    values = np.where(values & 0x20000, values - 0x40000, values)
    layout = all(len(row) == 64 and all(len(word) == 5 for word in row) for row in rows)
    check("core vector file layout", layout and len(rows) == 900)
    check("core vector file contents", (elt.core_d_array(values[:, :32]) == values[:, 32:]).all())


def check_perfect_reconstruction():
    section("floating-point filter bank")
    rng = np.random.default_rng(12)
    x = rng.uniform(-2048, 2047, 32 * 300)
    y = elt.synthesis_float(elt.analysis_float(x))
    error = np.abs(y - x[:len(y)]).max()
    check("analysis then synthesis returns the input, same block", error < 1e-9, f"max error {error:.1e}")

    impulses = np.eye(128)
    responses = np.array([elt.analysis_float(impulses[j])[3] for j in range(128)])
    w = np.linspace(0, math.pi, 4097)
    gain = np.abs(np.exp(-1j * np.outer(w, np.arange(128))) @ responses)
    band = w / (math.pi / 32)
    peaks = band[gain.argmax(axis=0)]
    check("each sub-band peaks in its own band", all(k <= peaks[k] <= k + 1 for k in range(32)))
    edges = min(gain[(band >= k) & (band <= k + 1), k].min() / gain[:, k].max() for k in range(32))
    check("pass band within 3.02 dB", 20 * math.log10(edges) > -3.02, f"{20 * math.log10(edges):.2f} dB")
    stop = max(gain[(band < k - 1) | (band > k + 2), k].max() / gain[:, k].max() for k in range(32))
    check("stop band beyond the neighbours below -24 dB", 20 * math.log10(stop) < -24,
          f"{20 * math.log10(stop):.1f} dB")


def check_ranges():
    section("18-bit ranges")
    ranges = elt.worst_case_ranges()
    stored = max(v for (path, step), v in ranges.items() if not step.endswith("_sum"))
    sums = max(v for (path, step), v in ranges.items() if step.endswith("_sum"))
    check("worst-case stored component fits 18 bits", stored + 8 <= elt.CORE_MAX, f"{stored:.0f}")
    check("worst-case butterfly sum fits 19 bits", sums + 8 <= elt.SUM_MAX, f"{sums:.0f}")
    elt.PEAKS.clear()
    vectors = elt.worst_case_vectors()
    try:
        elt.core_d_array(vectors)
        reached = max(value for step, value in elt.PEAKS.items() if not step.endswith("_sum"))
        check("worst-case vectors stay in range", True, f"{len(vectors)} vectors, peak {reached}")
    except elt.RangeError as error:
        check("worst-case vectors stay in range", False, str(error))


# fixed-point reconstruction
def reconstruction_error(x):
    """Max |y - x| over output blocks whose sub-band samples did not saturate, and the blocks left out."""
    s = elt.analysis_array(x)
    y = elt.synthesis_array(s)
    saturated = (np.abs(s) >= elt.SUBBAND_MAX).any(axis=1)
    clean = ~np.array([saturated[b:b + 4].any() for b in range(len(y) // 32)])
    error = np.abs(y - x[:len(y)]).reshape(-1, 32)
    return int(error[clean].max()), int((~clean).sum())


def check_error_bound():
    section("fixed-point reconstruction")
    analysis = elt.error_bound()
    check(f"analytic bound is at most {GUARANTEED_BOUND} LSB", analysis["bound"] < GUARANTEED_BOUND + 1,
          f"{analysis['bound']:.3f} LSB, coefficients {analysis['coefficient']:.3f}, rounding {analysis['rounding']:.3f}")

    rng = np.random.default_rng(13)
    blocks = 20000
    t = np.arange(32 * 400)
    sines = []
    for band in np.arange(0, 32, 0.125):
        sines.append(np.round(1440 * np.cos(band * math.pi / 32 * t + rng.uniform(0, 6.3))))
    edges = [np.round(2047 * np.cos(k * math.pi / 32 * t + 0.3)) for k in range(1, 32)]
    signals = {
        "uniform random, full range": rng.integers(-2048, 2048, 32 * blocks),
        "random at plus and minus full scale": rng.choice([-2048, 2047], 32 * blocks),
        "sines at -3.06 dBFS, 256 frequencies": np.concatenate(sines),
        "full-scale sines at band edges": np.clip(np.concatenate(edges), -2048, 2047),
        "low-level random": rng.integers(-4, 5, 32 * blocks),
        "steps and ramps": np.concatenate([np.repeat(rng.integers(-2048, 2048, 400), 77),
                                           np.tile(np.arange(-2048, 2048), 8)]),
    }
    worst = 0
    for name, x in signals.items():
        x = np.asarray(x, dtype=np.int64)
        x = x[:len(x) // 32 * 32]
        error, skipped = reconstruction_error(x)
        worst = max(worst, error)
        detail = f"{len(x)} samples, max |y - x| = {error} LSB"
        if skipped:
            detail += f", {skipped} blocks near saturated sub-bands left out"
        check(f"{name} within {OBSERVED_BOUND} LSB", error <= OBSERVED_BOUND, detail)
    check(f"measured error within the guaranteed {GUARANTEED_BOUND} LSB", worst <= GUARANTEED_BOUND, f"{worst} LSB")


# slot generator
def check_slots():
    section("slot generator")
    for multipliers in (4, 8):
        slots = ch.sample_slots(multipliers, 17000)
        counts = {int(slots[start:start + 1000].sum()) for start in range(16000)}
        check(f"{multipliers} multipliers: sample slots per 1,000 clocks", counts == {1000 * multipliers // 16},
              f"{sorted(counts)}")
    for multipliers in (5, 6, 7):
        slots = ch.sample_slots(multipliers, 160000)
        windows = {int(slots[start:start + 16].sum()) for start in range(1000)}
        check(f"{multipliers} multipliers: slots per 160,000 clocks and per 16", int(slots.sum()) == 10000 * multipliers
              and windows == {multipliers}, f"{int(slots.sum())}")
    for multipliers in range(4, 9):
        model = list(np.flatnonzero(ch.sample_slots(multipliers, 4000)))
        check(f"{multipliers} multipliers: model slots match the phase rule", model == slot_cycles(multipliers, 4000))


# straight-through runs
def straight_through(multipliers, phases, ticks, seed, values=None, stagger=True):
    rng = np.random.default_rng(seed)
    builder = ch.StimulusBuilder(ticks)
    zero = builder.cycle_zero()
    sources = []
    first_ticks = []
    for beam, phase in enumerate(phases):
        source = rng.integers(-2048, 2048, ticks) if values is None else values[beam]
        placed = builder.samples(beam, source, multipliers, zero + (beam if stagger else 0), phase)
        sources.append(np.array(source[:len(placed)], dtype=np.int64))
        first_ticks.append(placed[0])
    builder.words[zero - 1, 0] = ch.beam_word(1, 0, 1234)
    return builder, zero, sources, first_ticks


def expected_first_slot(multipliers, first_cycle, cycles):
    slots = slot_cycles(multipliers, cycles)
    first = next(s for s, c in enumerate(slots) if c >= first_cycle + 3)
    return first + 1 if multipliers in (5, 6, 7) else first


def compare_straight(expected, multipliers, zero, sources, first_ticks, bound):
    cycles = len(expected) - zero
    slots = slot_cycles(multipliers, cycles)
    worst = 0
    aligned = True
    timing = True
    for beam, source in enumerate(sources):
        ticks, samples = egress_samples(expected, beam, zero)
        timing &= list(ticks) == [zero + c + 2 for c in slots if c + 2 < cycles]
        first = expected_first_slot(multipliers, first_ticks[beam] - zero, cycles)
        count = len(samples) - 384 - first
        error = np.abs(samples[384 + first:] - source[:count])
        aligned &= count > 1000 and np.abs(samples[:384 + first]).max() <= bound
        worst = max(worst, int(error.max()))
    return worst, aligned, timing


def check_straight_through():
    section("straight-through runs of the cycle model")
    for multipliers in range(4, 9):
        ticks = 9000 if multipliers > 4 else 12000
        worst = 0
        aligned = True
        timing = True
        status_ok = True
        for run in range(4):
            phases = [4 * run + beam for beam in range(4)]
            builder, zero, sources, first_ticks = straight_through(multipliers, phases, ticks, 100 + run)
            expected = ch.run(builder.lines(), multipliers)
            error, good, slots = compare_straight(expected, multipliers, zero, sources, first_ticks, OBSERVED_BOUND)
            worst = max(worst, error)
            aligned &= good
            timing &= slots
            want = status_ticks(multipliers, zero, ticks - zero)
            for beam in range(4):
                status = status_words(expected, beam)
                status_ok &= [t for t, _ in status] == want and all(value == 0 for _, value in status)
        check(f"{multipliers} multipliers: egress sample ticks", timing)
        check(f"{multipliers} multipliers: first sample alignment for 16 source phases", aligned)
        check(f"{multipliers} multipliers: egress equals delayed input within {OBSERVED_BOUND} LSB",
              worst <= OBSERVED_BOUND, f"max {worst} LSB")
        check(f"{multipliers} multipliers: status words in time, no flags", status_ok)

    builder, zero, sources, first_ticks = straight_through(8, [0, 4, 8, 12], 20000, 7)
    lines = builder.lines()
    start = time.time()
    expected = ch.run(lines, 8)
    elapsed = time.time() - start
    check("20,000-cycle four-beam run", elapsed < 10, f"{elapsed:.2f} s")
    ticks, _ = egress_samples(expected, 0, zero)
    check("egress samples per 1,000 clocks at 8 multipliers",
          int(np.sum((ticks >= zero + 2) & (ticks < zero + 1002))) == 500)

    path = tempfile.mkdtemp(prefix="case_")
    ch.write_case(path, lines, expected, {"cycles": len(lines), "multipliers": 8})
    stimulus = ch.read_hex(os.path.join(path, "stimulus.hex"))
    again = ch.read_hex(os.path.join(path, "expected.hex"))
    widths = {len(line.strip()) for line in open(os.path.join(path, "stimulus.hex"))}
    widths |= {len(line.strip()) + 100 for line in open(os.path.join(path, "expected.hex"))}
    check("vector files round trip", stimulus == [int(v) for v in lines] and again == [int(v) for v in expected]
          and widths == {15, 114})


# ingress flags
def check_ingress_flags():
    section("ingress flags")
    multipliers = 8
    ticks = 4000
    builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 21)
    builder.words[:, 3] = 0

    # gap on beam 0, burst on beam 1
    gap = zero + 700
    builder.words[gap:gap + 20, 0] = 0
    burst = zero + 1400
    for tick in range(burst, burst + 10):
        builder.words[tick, 1] = ch.beam_word(1, 0, 5)

    # control words every cycle on beam 3, every second cycle on beam 2
    flood = zero + 2100
    builder.control(3, flood, [0x123] * 12, spacing=1)
    builder.control(2, flood, [0x123] * 12, spacing=2)
    expected = ch.run(builder.lines(), multipliers)

    def flag_times(beam, bit):
        return [(t, bool(value & bit)) for t, value in status_words(expected, beam)]

    def sticky_after(beam, bit, event):
        times = flag_times(beam, bit)
        return all(flag == (t > event + 20) for t, flag in times if abs(t - event) > 20) and any(flag for _, flag in times)

    check("underrun flagged after a gap, this beam only", sticky_after(0, ch.FLAG_UNDERRUN, gap)
          and not any(flag for b in (1, 2, 3) for _, flag in flag_times(b, ch.FLAG_UNDERRUN)))
    check("overrun flagged after a burst, this beam only", sticky_after(1, ch.FLAG_OVERRUN, burst)
          and not any(flag for b in (0, 2, 3) for _, flag in flag_times(b, ch.FLAG_OVERRUN)))
    check("control words every cycle overflow the queue", sticky_after(3, ch.FLAG_CONTROL_OVERFLOW, flood))
    check("control words every second cycle do not", not any(f for _, f in flag_times(2, ch.FLAG_CONTROL_OVERFLOW)))
    check("no underrun before the first sample", not any(f for _, f in flag_times(3, ch.FLAG_UNDERRUN)))
    check("stray payload words flagged as truncated", sticky_after(0, ch.FLAG_TRUNCATED, flood))


# switch scenarios
def routing(output, group, first, last, source):
    return ch.packet_words(("routing", output, group, first, last, source))


def commit():
    return ch.packet_words(("commit",))


def expected_output(q, slots):
    y = elt.synthesis_array(np.concatenate([q, np.zeros((3, 32), dtype=np.int64)]))
    out = np.zeros(slots, dtype=np.int64)
    count = min(len(y), slots - 384)
    out[384:384 + count] = y[:count]
    return out


def input_streams(multipliers, zero, sources, first_ticks, slots):
    streams = []
    for beam, source in enumerate(sources):
        first = expected_first_slot(multipliers, first_ticks[beam] - zero, slots * 4)
        x = np.zeros(-(-slots // 32) * 32 + 96, dtype=np.int64)
        count = min(len(source), len(x) - first)
        x[first:first + count] = source[:count]
        streams.append(x)
    return streams


def place_ending(builder, beam, end, words):
    """Places a packet so that its last word is presented in tick 'end'."""
    ticks = [end]
    tick = end - 2
    while len(ticks) < len(words):
        if not builder.words[tick, beam]:
            ticks.insert(0, tick)
            tick -= 2
        else:
            tick -= 1
    for tick, word in zip(ticks, words):
        builder.words[tick, beam] = ch.beam_word(1, 1, word)
    return end


def check_commit_rules():
    section("commit rules")
    for multipliers in (8, 6):
        ticks = 7000 if multipliers == 8 else 9000
        builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 31, stagger=False)
        cycles = ticks - zero
        frame_zero = slot_cycles(multipliers, cycles)[160]
        end = zero + frame_zero + 60
        while builder.words[end, 0]:
            end += 1

        # same-cycle packets: beam 0 commits, beams 1 to 3 write tables
        ends = [place_ending(builder, 0, end, commit()),
                place_ending(builder, 1, end, routing(1, 0, 31, 0, 0)),
                place_ending(builder, 2, end, routing(2, 0, 31, 0, 0)),
                place_ending(builder, 3, end, routing(2, 0, 0, 31, 0))]
        same = len(set(ends)) == 1
        complete = completion_cycle(multipliers, ends[0] - zero)
        frame, frame_start = first_frame_after(multipliers, complete, cycles)
        start = end

        # rejected while pending
        late = builder.control(3, start + 60, routing(3, 0, 31, 0, 0))[-1]
        rejected = completion_cycle(multipliers, late - zero)
        pending_ok = rejected <= frame_start

        # second commit after the first is visible
        second = builder.control(0, zero + frame_start + 300, commit())[-1]
        frame2, frame_start2 = first_frame_after(multipliers, completion_cycle(multipliers, second - zero), cycles)
        expected = ch.run(builder.lines(), multipliers)
        check(f"{multipliers} multipliers: packets complete together, one while pending", same and pending_ok)

        want = [0 if j < frame else 1 if j < frame2 else 2 for j in range(len(status_words(expected, 0)))]
        numbers = [[value & 63 for _, value in status_words(expected, beam)] for beam in range(4)]
        check(f"{multipliers} multipliers: configuration number steps at frames {frame} and {frame2}",
              all(n == want for n in numbers), f"{numbers[0][:frame2 + 2]}")

        slots = slot_cycles(multipliers, cycles)
        launches = [first_control_slot(multipliers, slots[s] + 1) for s in range(160, len(slots), 256)]
        flags = [bool(value & ch.FLAG_COMMIT_PENDING) for _, value in status_words(expected, 2)]
        check(f"{multipliers} multipliers: commit-pending flag from the first status word after the rejection",
              flags == [launch > rejected for launch in launches[:len(flags)]])
        other = any(value & (ch.FLAG_BAD_PACKET | ch.FLAG_TRUNCATED) for _, value in status_words(expected, 2))
        check(f"{multipliers} multipliers: no other switch flags", not other)

        streams = input_streams(multipliers, zero, sources, first_ticks, len(slots))
        subbands = [elt.analysis_array(x) for x in streams]
        outputs = []
        for o in range(4):
            q = subbands[o].copy()
            if o == 1:
                q[8 * frame:] = 0
            outputs.append(expected_output(q, len(slots)))
        match = True
        for o in range(4):
            _, samples = egress_samples(expected, o, zero)
            match &= np.array_equal(samples, outputs[o][:len(samples)])
        check(f"{multipliers} multipliers: outputs bit exact (output 1 zero from frame {frame}, others straight)", match)


def check_guards_and_shift():
    section("guards and shifts")
    tables = ch.reset_tables()
    maps = ch.switch_map(tables)
    check("reset tables pass every band", all(m["pass"].all() and list(m["source"]) == list(range(32))
                                              and list(m["bank"]) == [o] * 32 for o, m in enumerate(maps)))

    for k in range(10, 32):
        tables["schedule"][k] = [1, 0, 2, 3]
    maps = ch.switch_map(tables)
    check("bank change makes guards on both sides", [k for k in range(32) if not maps[0]["pass"][k]] == [9, 10]
          and [k for k in range(32) if not maps[1]["pass"][k]] == [9, 10] and maps[2]["pass"].all())

    cases = [
        ([(0, 31, 10)], list(range(1, 21)), "group at destination 0 from source 10"),
        ([(0, 15, 0), (16, 31, 16)], [k for k in range(32) if k not in (15, 16)], "adjacent groups"),
        ([(5, 10, 5), (0, 31, 0)], [k for k in range(32) if k not in (4, 5, 10, 11)], "lower group wins"),
        ([(0, 31, 20), (0, 31, 0)], list(range(1, 11)), "source beyond 31 is covered by no group"),
        ([(31, 0, 0)], [], "empty group"),
        ([(1, 31, 0)], list(range(2, 31)), "shift by one"),
    ]
    for groups, passing, name in cases:
        tables = ch.reset_tables()
        tables["routing"][0] = groups + [(31, 0, 0)] * (8 - len(groups))
        route = ch.switch_map(tables)[0]
        check(name, [k for k in range(32) if route["pass"][k]] == passing)
    check("odd shift marks negation", route["odd"][2:31].all())

    # bank swap and shift through the cycle model
    multipliers = 8
    ticks = 7000
    t = np.arange(ticks)
    values = [np.round(1000 * np.cos(5.25 * math.pi / 32 * t + 0.4)).astype(np.int64)] + \
        [np.random.default_rng(b).integers(-2048, 2048, ticks) for b in range(1, 4)]
    builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 41, values, stagger=False)
    words = []
    for k in range(10, 32):
        words += ch.packet_words(("schedule", k, [1, 0, 2, 3]))
    words += routing(2, 0, 1, 31, 0) + commit()
    last = builder.control(0, zero + 200, words)[-1]
    cycles = ticks - zero
    frame, _ = first_frame_after(multipliers, completion_cycle(multipliers, last - zero), cycles)
    expected = ch.run(builder.lines(), multipliers)
    slots = len(slot_cycles(multipliers, cycles))
    streams = input_streams(multipliers, zero, sources, first_ticks, slots)
    s = [elt.analysis_array(x) for x in streams]
    q = [s[o].copy() for o in range(4)]
    new = slice(8 * frame, None)
    for o, other in ((0, 1), (1, 0)):
        q[o][new, 11:] = s[other][new, 11:]
        q[o][new, 9:11] = 0
    q[2][new] = 0
    sign = np.where(np.arange(len(s[2])) % 2 == 1, -1, 1)[:, None]
    q[2][new, 2:31] = (s[2][:, 1:30] * sign)[new]
    match = []
    for o in range(4):
        _, samples = egress_samples(expected, o, zero)
        match.append(np.array_equal(samples, expected_output(q[o], slots)[:len(samples)]))
    check(f"bank swap with guards and shifted group, bit exact from frame {frame}", all(match), f"{match}")

    # shift by one band with sign correction moves a tone cleanly
    tables = ch.reset_tables()
    tables["routing"][0] = [(1, 31, 0)] + [(31, 0, 0)] * 7
    route = ch.switch_map(tables)[0]
    x = np.round(1000 * np.cos(5.25 * math.pi / 32 * np.arange(32 * 1200) + 0.4)).astype(np.int64)
    s = elt.analysis_array(x)
    m = np.arange(len(s))[:, None]
    q = s[:, route["source"]] * route["pass"] * np.where(route["odd"] & (m % 2 == 1), -1, 1)
    y = elt.synthesis_array(q)[32 * 100:32 * 1100]
    spectrum = np.abs(np.fft.rfft(y * np.hanning(len(y))))
    frequency = np.arange(len(spectrum)) / len(y) * 64
    peak = frequency[spectrum.argmax()]
    spur = 20 * np.log10(spectrum[np.abs(frequency - peak) > 0.3].max() / spectrum.max())
    check("odd shift with negation moves a tone by one band", abs(peak - 6.25) < 0.02 and spur < -30,
          f"peak at band {peak:.3f}, largest spur {spur:.1f} dB")


def check_packets():
    section("packet checks")
    multipliers = 8
    ticks = 5000
    builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 51, stagger=False)
    bad_check = routing(1, 0, 0, 15, 0)
    bad_check[-1] ^= 1
    events = {
        ch.FLAG_BAD_PACKET: [(0, zero + 700, bad_check),
                             (1, zero + 1700, [0x800 | 5 << 8]),
                             (2, zero + 2700, ch.packet_words(("schedule", 3, [0, 0, 2, 3])))],
        ch.FLAG_TRUNCATED: [(3, zero + 3700, routing(1, 0, 0, 15, 0)[:2] + commit())],
    }
    for bit, items in events.items():
        for beam, tick, words in items:
            builder.control(beam, tick, words)
    expected = ch.run(builder.lines(), multipliers)
    status = [value for _, value in status_words(expected, 0)]
    ticks_status = [t for t, _ in status_words(expected, 0)]
    bad = [bool(v & ch.FLAG_BAD_PACKET) for v in status]
    truncated = [bool(v & ch.FLAG_TRUNCATED) for v in status]
    check("bad packet flagged after a wrong check word", bad == [t > zero + 730 for t in ticks_status])
    check("truncated flagged after a header inside a packet", truncated == [t > zero + 3730 for t in ticks_status])
    check("commit after truncation still applies", status[-1] & 63 == 1)

    result = ch.run_detailed(builder.lines(), multipliers)
    outcomes = [(p["beam"], p["outcome"]) for p in result.epochs[0].packets]
    check("packet outcomes", outcomes == [(0, "bad packet"), (1, "bad packet"), (2, "bad packet"),
                                          (3, "truncated"), (3, "applied")], f"{outcomes}")


def clear():
    return ch.packet_words(("clear",))


def check_clear():
    section("clear packets")
    multipliers = 8
    ticks = 3000
    builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 71, stagger=False)
    cycles = ticks - zero
    bad_routing = routing(1, 0, 0, 15, 0)
    bad_routing[-1] ^= 1
    bad_clear = clear()
    bad_clear[-1] ^= 4

    # bad packet, then a clear with a stray payload word completing in its cycle on a higher beam
    bad = completion_cycle(multipliers, place_ending(builder, 0, zero + 700, bad_routing) - zero)
    cleared = completion_cycle(multipliers, place_ending(builder, 2, zero + 1000, clear()) - zero)
    stray = completion_cycle(multipliers, place_ending(builder, 3, zero + 1000, [0x123]) - zero)

    # clear with a wrong check word, then a commit and a valid clear while it is pending
    wrong = completion_cycle(multipliers, place_ending(builder, 1, zero + 1200, bad_clear) - zero)
    committed = completion_cycle(multipliers, place_ending(builder, 0, zero + 1500, commit()) - zero)
    second = completion_cycle(multipliers, place_ending(builder, 3, zero + 1700, clear()) - zero)
    frame, frame_start = first_frame_after(multipliers, committed + 1, cycles)
    result = ch.run_detailed(builder.lines(), multipliers)
    expected = result.expected

    slots = slot_cycles(multipliers, cycles)
    launches = [first_control_slot(multipliers, slots[s] + 1) for s in range(160, len(slots), 256)]
    status = [value for _, value in status_words(expected, 1)]
    launches = launches[:len(status)]
    check("clear and stray word complete in one cycle, second clear while the commit is pending",
          cleared == stray and second < frame_start, f"clear {cleared}, commit {committed}, frame start {frame_start}")
    want_bad = [bad < launch <= cleared or launch > wrong and launch <= second for launch in launches]
    want_truncated = [cleared < launch <= second for launch in launches]
    check("bad packet removed by the clear, set again by the clear with a wrong check word",
          [bool(v & ch.FLAG_BAD_PACKET) for v in status] == want_bad, " ".join(f"{v:03x}" for v in status))
    check("truncation in the clear's own cycle stands until the next clear",
          [bool(v & ch.FLAG_TRUNCATED) for v in status] == want_truncated)
    check(f"configuration number steps at frame {frame} across the clears",
          [v & 63 for v in status] == [int(j >= frame) for j in range(len(status))])
    outcomes = [(p["beam"], p["outcome"]) for p in result.epochs[0].packets]
    check("packet outcomes", outcomes == [(0, "bad packet"), (3, "truncated"), (2, "applied"), (1, "bad packet"),
                                          (0, "applied"), (3, "applied")], f"{outcomes}")


def check_partition_clear():
    section("partition flags and the clear mark")
    for multipliers in (8, 6):
        ticks = 3400 if multipliers == 8 else 4600
        builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 81, stagger=False)
        cycles = ticks - zero
        slots = slot_cycles(multipliers, cycles)
        launches = [first_control_slot(multipliers, slots[s] + 1) for s in range(160, len(slots), 256)]
        sends = [first_control_slot(multipliers, launch + 6) for launch in launches]

        # control overflow on beam 3 before status 0
        builder.words[zero + 100:zero + 112, 3] = 0
        builder.control(3, zero + 100, [0x123] * 12, spacing=1)

        # A clear completing in a launch cycle marks the next word. At 8 multipliers no clear completes in a launch
        # cycle, so the clear completes in the cycle after launch 1; at 6 the first launch that a clear can meet is 2.
        k = 1 if multipliers == 8 else 2
        target = launches[k] if multipliers == 6 else launches[k] + 1
        presented = next(p for p in range(launches[k] - 40, launches[k])
                         if completion_cycle(multipliers, p) == target and not builder.words[zero + p, 0] >> 12 & 1)
        builder.words[zero + presented - 2, 0] = 0
        builder.control(0, zero + presented - 2, clear())

        # A control overflow on beam 1 in the cycle in which the marked word is sent
        # At 6 multipliers the queue only fills in the cycle after a sample slot, which this send cycle is not.
        drop = sends[k + 1]
        if multipliers == 8:
            builder.words[zero + drop - 8:zero + drop - 1, 1] = 0
            builder.control(1, zero + drop - 8, [0x0F0] * 7, spacing=1)
        result = ch.run_detailed(builder.lines(), multipliers)
        epoch = result.epochs[0]
        expected = result.expected

        check(f"{multipliers} multipliers: clear completes in cycle {target}, launch {k} in cycle {launches[k]}",
              epoch.clears == [target])
        if multipliers == 8:
            check(f"{multipliers} multipliers: control overflow on beam 1 in the send cycle {drop} of status {k + 1}",
                  drop in epoch.partition_events[1].get(ch.FLAG_CONTROL_OVERFLOW, []))

        # Every status word shows the events since the last marked word was sent, that send cycle included
        words = [status_words(expected, b) for b in range(4)]
        follows = True
        counted_from = -1
        for j, launch in enumerate(launches[:len(words[0])]):
            for b in range(4):
                want = 0
                for bit, events in epoch.partition_events[b].items():
                    if any(counted_from <= e < sends[j] for e in events):
                        want |= bit
                follows &= words[b][j][1] & 0xE00 == want
            if any((launches[j - 1] if j else -1) <= t < launch for t in epoch.clears):
                counted_from = sends[j]
        check(f"{multipliers} multipliers: partition flags follow the events and the marked word", follows)
        overflow = [[bool(words[b][j][1] & ch.FLAG_CONTROL_OVERFLOW) for j in range(k + 3)] for b in (1, 3)]
        check(f"{multipliers} multipliers: overflow kept up to the marked status {k + 1}",
              overflow[1] == [True] * (k + 2) + [False], f"{overflow[1]}")
        if multipliers == 8:
            check(f"{multipliers} multipliers: overflow in the send cycle of status {k + 1} shown in status {k + 2} only",
                  overflow[0] == [False] * (k + 2) + [True], f"{overflow[0]}")


def check_controller():
    section("controller's clear procedure")
    multipliers = 8
    ticks = 2400
    frame = 1

    def part(offset, late_event=False, probe=False):
        """Straight-through traffic with flags on every level and a clear whose check word is presented on beam 0
        in cycle F + offset of the given frame."""
        builder, zero, _, _ = straight_through(multipliers, [0, 0, 0, 0], ticks, 91, stagger=False)
        cycles = ticks - zero
        start = slot_cycles(multipliers, cycles)[160 + 256 * frame]
        presented = start + offset
        place_ending(builder, 1, zero + 150, [0x2AA])

        # beam 2 overruns from cycle 500 to the end, beam 3 underruns once for the probe
        for c in range(500, cycles - 1, 2):
            builder.words[zero + c, 2] = ch.beam_word(1, 0, 100)
        if probe:
            builder.words[zero + 301:zero + 307, 3] = 0
        builder.words[zero + presented - 2:zero + presented + 1, 0] = 0
        builder.words[zero + presented - 2, 0] = ch.beam_word(1, 1, clear()[0])
        builder.words[zero + presented, 0] = ch.beam_word(1, 1, clear()[1])
        if late_event:
            place_ending(builder, 3, zero + presented + 2, [0x155])
        return builder, zero, presented

    def procedure(builder, zero, presented, spine=ch.RELEASE, partitions=ch.RELEASE):
        """The clear as a controller confirms it from the ports: the marked word is the first egress status word
        at or after cycle c + 15, and bits 6 to 8 of it must be zero, or the clear is sent once more."""
        attempts = []
        for attempt in range(2):
            result = ch.run_detailed(builder.lines(), multipliers, spine, partitions)
            words = [status_words(result.expected, b) for b in range(4)]
            index = next(j for j, (tick, _) in enumerate(words[0]) if tick - zero >= presented + 15)
            confirmed = words[0][index][1] & 0x1C0 == 0
            attempts.append({"presented": presented, "marked": index, "egress": words[0][index][0] - zero,
                             "words": [[value for _, value in beam] for beam in words], "result": result,
                             "confirmed": confirmed})
            if confirmed:
                break
            presented = words[0][index][0] - zero + 21
            place_ending(builder, 0, zero + presented, clear())
        return attempts

    # Sweep the check word over F - 8 to F - 3
    for offset in range(-8, -2):
        builder, zero, presented = part(offset)
        attempts = procedure(builder, zero, presented)
        first = attempts[0]
        epoch = first["result"].epochs[0]
        marked = [j for j, status in enumerate(epoch.status) if status["marked"]]
        start = epoch.frame_starts[frame]
        completes = presented + (6 if presented % 2 else 7)
        words = first["words"]
        index = first["marked"]
        due = start + 9 if offset <= -6 else start + 521
        detail = (f"c = F{offset:+d}, clear in cycle {epoch.clears} (F{epoch.clears[0] - start:+d}), marked word at egress "
                  f"F{first['egress'] - start:+d}, {len(attempts)} clear(s), beam 2 after it {words[2][index + 1]:03x}")
        passed = (epoch.clears == [completes] and marked == [index] and first["egress"] == due and len(attempts) == 1
                  and words[0][index - 1] & ch.FLAG_TRUNCATED and words[2][index + 1] & ch.FLAG_OVERRUN
                  and all(words[b][index] & 0x1000 == 0 for b in range(4)))
        check("port rule finds the marked word, one clear confirms it despite a persistent overrun", passed, detail)

    # A switch event after the clear shows in the marked word, and the clear is sent once more
    builder, zero, presented = part(-8, late_event=True)
    attempts = procedure(builder, zero, presented)
    check("new truncation after the clear: bits 6 to 8 set in the marked word, confirmed by one repeat",
          [a["confirmed"] for a in attempts] == [False, True],
          " then ".join(f"{a['words'][0][a['marked']]:03x}" for a in attempts))

    # A deliberate underrun tells a mixed part from a release 1.2.1 part
    for spine, partitions in ((ch.RELEASE, ch.RELEASE), (ch.RELEASE, "1.2"), ("1.2", ch.RELEASE)):
        builder, zero, presented = part(-8, probe=True)
        first = procedure(builder, zero, presented, spine, partitions)[0]
        after = first["words"][3][first["marked"] + 1]
        kept = spine != ch.RELEASE or partitions != ch.RELEASE
        check(f"probe on a part with a release {spine} spine and release {partitions} partitions: underrun "
              f"{'kept' if kept else 'cleared'} after the marked word, the clear confirmed",
              bool(after & ch.FLAG_UNDERRUN) == kept and first["confirmed"]
              and first["words"][3][first["marked"]] & ch.FLAG_UNDERRUN, f"{first['words'][3][first['marked']]:03x} "
              f"then {after:03x}")


def check_reset():
    section("reset")
    multipliers = 8
    ticks = 9000
    builder, zero, sources, first_ticks = straight_through(multipliers, [0, 3, 6, 9], ticks, 61)
    builder.control(1, zero + 400, routing(0, 0, 31, 0, 0) + commit())
    builder.reset(5000, 6)
    lines = builder.lines()
    expected = ch.run(lines, multipliers)
    fresh = ch.run([ch.stimulus_line(0, [0] * 4)] * 4 + lines[5006:], multipliers)
    check("egress zero from the tick after rst_n low to cycle 1", all(int(v) == 0 for v in expected[5001:5011]))
    check("egress normal up to the tick of rst_n low", int(expected[4999]) != 0 or int(expected[5000]) != 0)
    check("output after a mid-traffic reset equals a run from zero", np.array_equal(expected[5006:], fresh[4:]))
    status = [value & 63 for t, value in status_words(expected, 0)]
    after = [value & 63 for t, value in status_words(expected, 0) if t > 5000]
    check("configuration number returns to 0", max(status) == 1 and after and max(after) == 0)
    try:
        ch.run([ch.stimulus_line(1, [0] * 4)] * 10, multipliers)
        check("a stimulus without reset is refused", False)
    except ValueError:
        check("a stimulus without reset is refused", True)


def time_out(signum, frame):
    print("MODEL FAIL (time-out after 110 s)", flush=True)
    sys.exit(1)


def main():
    signal.signal(signal.SIGALRM, time_out)
    signal.alarm(110)
    start = time.time()
    steps = [check_tables, check_core, check_perfect_reconstruction, check_ranges, check_error_bound,
             check_slots, check_straight_through, check_ingress_flags, check_commit_rules,
             check_guards_and_shift, check_packets, check_clear, check_partition_clear, check_controller,
             check_reset]
    for step in steps:
        try:
            step()
        except Exception as error:
            check(f"{step.__name__} ran", False, f"{type(error).__name__}: {error}")
    elapsed = time.time() - start
    print(f"{elapsed:.1f} s")
    if FAILURES:
        print(f"MODEL FAIL ({len(FAILURES)} checks)")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
