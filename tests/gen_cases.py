#!/usr/bin/env python3
# Testbench case generator

import argparse
import importlib.util
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

MULTIPLIERS = 8
PHASES = 16
BEAMS = 4
BLOCK_SLOTS = 32
FRAME_BLOCKS = 8
READ_LAG_BLOCKS = 5
EGRESS_LAG_SLOTS = 384
RELEASE_LAG = 3
INGRESS_LAG = 3
COMPLETE_LAG = 3
STATUS_HOP = 5
EGRESS_LAG = 2

BAD_PACKET = 1 << 6
TRUNCATED = 1 << 7
COMMIT_PENDING = 1 << 8
UNDERRUN = 1 << 9
OVERRUN = 1 << 10
CONTROL_OVERFLOW = 1 << 11


def load_module(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    sys.path.insert(0, str(pathlib.Path(path).parent))
    spec.loader.exec_module(module)
    return module


# slot timebase
def is_sample_slot(cycle):
    return (cycle * MULTIPLIERS) % PHASES + MULTIPLIERS >= PHASES


def slot_of(cycle):
    return (cycle + 1) * MULTIPLIERS // PHASES - 1


def cycle_of(slot):
    return -(-PHASES * (slot + 1) // MULTIPLIERS) - 1


def next_control(cycle):
    candidate = cycle + 1
    while is_sample_slot(candidate):
        candidate += 1
    return candidate


def control_from(cycle):
    return cycle if not is_sample_slot(cycle) else next_control(cycle)


def sample_slot_from(cycle):
    while not is_sample_slot(cycle):
        cycle += 1
    return cycle


def frame_start(frame):
    return cycle_of(BLOCK_SLOTS * (FRAME_BLOCKS * frame + READ_LAG_BLOCKS))


def launch(frame):
    return next_control(frame_start(frame))


def status_egress(frame):
    return next_control(next_control(frame_start(frame)) + STATUS_HOP) + EGRESS_LAG


def egress_cycle(slot):
    return cycle_of(slot) + EGRESS_LAG


# beam words
def sample(value):
    return 1 << 13 | (int(value) & 0xFFF)


def control(data):
    return 3 << 12 | (int(data) & 0xFFF)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# configuration packets
def with_check(words, corrupt=0):
    check = 0
    for word in words:
        check ^= word & 0x7FF
    return words + [(~check ^ corrupt) & 0x7FF]


def schedule_packet(position, banks, corrupt=0):
    header = 0x800 | 1 << 8 | position
    return with_check([header, sum(bank << (2 * o) for o, bank in enumerate(banks))], corrupt)


def routing_packet(output, group, first, last, source, corrupt=0):
    header = 0x800 | 2 << 8 | output << 3 | group
    return with_check([header, first << 5 | last, source], corrupt)


def commit_packet(corrupt=0):
    return with_check([0x800 | 3 << 8], corrupt)


def clear_packet(corrupt=0, bits=0):
    return with_check([0x800 | 4 << 8 | bits], corrupt)


# resolved switch map of one output, as the specification defines it
def resolve(groups, banks):
    covered = []
    for k in range(BLOCK_SLOTS):
        found = (None, None, None)
        for g, (first, last, source) in enumerate(groups):
            if first <= k <= last:
                src = source + k - first
                if 0 <= src <= 31:
                    found = (g, src, (first - source) & 1)
                break
        covered.append(found)
    result = []
    for k in range(BLOCK_SLOTS):
        group, src, odd = covered[k]
        if group is None:
            result.append(None)
            continue
        left = src != 0 if k == 0 else covered[k - 1][0] != group or banks[k - 1] != banks[k]
        right = src != 31 if k == 31 else covered[k + 1][0] != group or banks[k + 1] != banks[k]
        result.append(None if left or right else (banks[k], src, odd))
    return result


# signals
def clip(values):
    return [int(v) for v in np.clip(np.round(values), -2048, 2047)]


def tone(count, band, amplitude, phase=0.0):
    n = np.arange(count)
    return amplitude * np.cos(2 * np.pi * (band + 0.5) / 64 * n + phase)


class Stimulus:
    """Ingress words per cycle with rst_n, scan_en and test_mode, addressed in cycles after the latest release."""

    def __init__(self):
        self.rst = []
        self.scan = []
        self.test = []
        self.words = []
        self.origin = None
        self.assertions = []
        self.origins = []
        self.test_releases = []
        self.shifts = []
        self.pulses = []
        self.test_mode = 0

    def append(self, rst, scan=0):
        self.rst.append(rst)
        self.scan.append(scan)
        self.test.append(self.test_mode)
        self.words.append([None] * BEAMS)

    def grow(self, length):
        while len(self.words) < length:
            self.append(1)

    def reset(self, low=4, test_mode=None):
        """Hold rst_n low for `low` lines; a change of test_mode takes effect from the second of them."""
        self.assertions.append(len(self.words))
        for i in range(low):
            if i == 1 and test_mode is not None:
                self.test_mode = int(test_mode)
            self.append(0)
        if self.test_mode:
            # The model releases three lines early, so its cycle 0 falls on the release line as in test mode
            assert low >= 4, "a reset in test mode must be at least four lines long"
            self.origin = len(self.words)
            self.test_releases.append(self.origin)
        else:
            self.origin = len(self.words) + RELEASE_LAG
        self.origins.append(self.origin)
        return self.origin

    def pulse(self):
        """A low pulse of rst_n between two edges in capture; the next line is cycle 0 of the next run."""
        assert self.test_mode, "a reset pulse between edges needs test mode"
        self.origin = len(self.words)
        self.pulses.append(self.origin)
        return self.origin

    def shift(self, pattern):
        """Scan shift lines, one (rst_n, test_mode) pair each; a reset must follow."""
        self.shifts.append(len(self.words))
        for rst, test in pattern:
            self.test_mode = int(test)
            self.append(rst, scan=1)

    def line(self, cycle):
        return self.origin + cycle

    def put_line(self, index, beam, word):
        self.grow(index + 1)
        if self.words[index][beam] is not None:
            raise ValueError(f"line {index} beam {beam} is taken")
        self.words[index][beam] = word

    def put(self, cycle, beam, word):
        self.put_line(self.line(cycle), beam, word)

    def source(self, beam, first, values, spacing=2):
        for i, value in enumerate(values):
            self.put(first + i * spacing, beam, sample(value))

    def packet(self, beam, first, words, spacing=2):
        for i, word in enumerate(words):
            self.put(first + i * spacing, beam, control(word))
        return first + (len(words) - 1) * spacing

    def free(self, cycle, beam):
        index = self.line(cycle)
        return index >= len(self.words) or self.words[index][beam] is None

    def packet_ending(self, beam, words, complete):
        """Place a packet on an idle queue so that it completes in cycle `complete`."""
        sent = complete - COMPLETE_LAG
        assert not is_sample_slot(sent), "a packet completes three cycles after a control slot"
        for last in (sent - INGRESS_LAG, sent - INGRESS_LAG - 1):
            cycles = [last - 2 * (len(words) - 1 - i) for i in range(len(words))]
            if control_from(last + INGRESS_LAG) == sent and all(self.free(c, beam) for c in cycles):
                for c, word in zip(cycles, words):
                    self.put(c, beam, control(word))
                return cycles[0]
        raise ValueError(f"no free cycles for a packet completing in cycle {complete}")

    def finish(self, cycle):
        self.grow(self.line(cycle))

    def segment_end(self, origin):
        later = [a for a in self.assertions + self.shifts + self.pulses if a > origin]
        return min(later) if later else len(self.words)

    def continue_sources(self, values, forced):
        """Keep every source's cadence of the previous segment through the latest reset to the end."""
        start = self.assertions[-1]
        for b in range(BEAMS):
            last = max(i for i in range(start) if self.words[i][b] is not None and self.words[i][b] >> 12 == 2)
            placed = False
            for index, value in zip(range(last + 2, len(self.words), 2), values[b]):
                if index >= self.origin and not placed:
                    value = forced[b]
                    placed = True
                if self.words[index][b] is None:
                    self.put_line(index, b, sample(value))

    def encode(self):
        lines = []
        for rst, scan, test, words in zip(self.rst, self.scan, self.test, self.words):
            line = test << 58 | scan << 57 | rst << 56
            for b, word in enumerate(words):
                line |= (word or 0) << (14 * b)
            lines.append(line)
        return lines

    def model_lines(self):
        """Lines for the reference model, which knows functional resets only."""
        lines = [line & ~(3 << 57) for line in self.encode()]
        for release in self.test_releases:
            for index in range(release - RELEASE_LAG, release):
                lines[index] |= 1 << 56
        return lines


class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.stimulus = Stimulus()
        self.info = {}
        self.checks = []
        self.restart = False
        self.releases = {}

    def noise_in_reset(self):
        """Random samples and control words in the reset cycles and the three release cycles."""
        start = self.stimulus.assertions[-1]
        for index in range(start, self.stimulus.origin):
            for b in range(BEAMS):
                value = int(self.rng.integers(-2048, 2048))
                word = control(value) if self.rng.random() < 0.3 else sample(value)
                self.stimulus.put_line(index, b, word)


# expected output helpers
def word_at(expected, index, beam):
    return (int(expected[index]) >> (14 * beam)) & 0x3FFF


def status_words(expected, origin, frame):
    index = origin + status_egress(frame)
    words = [word_at(expected, index, b) for b in range(BEAMS)]
    for b, word in enumerate(words):
        if word >> 12 != 3:
            raise AssertionError(f"no status word of frame {frame} at line {index} beam {b}: {word:04x}")
    return [word & 0xFFF for word in words]


def egress_samples(expected, origin, beam, first_slot, count):
    values = []
    for slot in range(first_slot, first_slot + count):
        word = word_at(expected, origin + egress_cycle(slot), beam)
        if word >> 12 != 2:
            raise AssertionError(f"no egress sample in slot {slot}")
        values.append(signed12(word))
    return np.array(values)


def expect_status(case, origin, frame, numbers, flags):
    def check(expected, detail):
        words = status_words(expected, origin, frame)
        for b, word in enumerate(words):
            want = numbers | flags[b] if isinstance(flags, list) else numbers | flags
            if word != want:
                raise AssertionError(f"status of frame {frame} beam {b} is {word:03x}, intended {want:03x}")
        return f"status of frame {frame}: " + " ".join(f"{w:03x}" for w in words)
    case.checks.append(check)


def expect_reconstruction(case, origin, beam, first_cycle, values, bound):
    def check(expected, detail):
        first_slot = slot_of(sample_slot_from(first_cycle + INGRESS_LAG))
        end = case.stimulus.segment_end(origin)
        count = 0
        while count < len(values) and origin + egress_cycle(first_slot + EGRESS_LAG_SLOTS + count) < end:
            count += 1
        y = egress_samples(expected, origin, beam, first_slot + EGRESS_LAG_SLOTS, count)
        x = np.array(values[:count])
        error = int(np.abs(y - x).max())
        if error > bound:
            raise AssertionError(f"beam {beam}: straight-through error {error} LSB over {count} samples")
        return f"beam {beam}: straight-through error at most {error} LSB over {count} samples"
    case.checks.append(check)


class Tables:
    """Switch tables as a controller intends them, starting from the reset state."""

    def __init__(self):
        self.schedule = [list(range(BEAMS)) for _ in range(BLOCK_SLOTS)]
        self.routing = [[(0, 31, 0)] + [(31, 0, 0)] * 7 for _ in range(BEAMS)]

    def copy(self):
        tables = Tables()
        tables.schedule = [list(entry) for entry in self.schedule]
        tables.routing = [list(groups) for groups in self.routing]
        return tables

    def write(self, packets):
        for words in packets:
            opcode = words[0] >> 8 & 7
            if opcode == 1:
                self.schedule[words[0] & 0x1F] = [words[1] >> (2 * o) & 3 for o in range(BEAMS)]
            elif opcode == 2:
                self.routing[words[0] >> 3 & 3][words[0] & 7] = (words[1] >> 5 & 0x1F, words[1] & 0x1F, words[2] & 0x1F)
        return self


def expect_outcomes(case, origin, counts):
    """Number of packets of each outcome in the model, so that no packet meets a check it was not meant for."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        found = {}
        for record in epoch.packets:
            found[record["outcome"]] = found.get(record["outcome"], 0) + 1
        if found != counts:
            raise AssertionError(f"packet outcomes {found}, intended {counts}")
        return "packet outcomes " + ", ".join(f"{count} {outcome}" for outcome, count in sorted(found.items()))
    case.checks.append(check)


def expect_packets(case, origin, wanted):
    """Cycle, beam and outcome of the packets that a scenario is about, as the model resolves them."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        found = {(record["cycle"], record["beam"], record["outcome"]) for record in epoch.packets}
        missing = [item for item in wanted if item not in found]
        if missing:
            raise AssertionError(f"packets {missing} not in the model, which has {sorted(found)}")
        return "packets " + ", ".join(f"{outcome} on beam {beam} in cycle {cycle}" for cycle, beam, outcome in wanted)
    case.checks.append(check)


def expect_switch(case, origin, frames, tables):
    """Sub-band samples that the switch sends in the given read-side frames, from the model's analysis output."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        maps = [resolve(tables.routing[o], [tables.schedule[k][o] for k in range(BLOCK_SLOTS)]) for o in range(BEAMS)]
        blocks = [m for f in frames for m in range(FRAME_BLOCKS * f, FRAME_BLOCKS * (f + 1))
                  if origin + egress_cycle(BLOCK_SLOTS * (m + 12)) < case.stimulus.segment_end(origin)]
        guards = 0
        for o in range(BEAMS):
            for m in blocks:
                for k, cell in enumerate(maps[o]):
                    if cell is None:
                        want = 0
                        guards += 1
                    else:
                        bank, src, odd = cell
                        want = -epoch.subbands[bank, m, src] if odd and m % 2 else epoch.subbands[bank, m, src]
                    if epoch.switched[o, m, k] != want:
                        raise AssertionError(f"output {o} block {m} position {k}: model switches "
                                             f"{epoch.switched[o, m, k]}, intended {want}")
        zero = [[k for k, cell in enumerate(maps[o]) if cell is None] for o in range(BEAMS)]
        return (f"switch in frames {frames[0]} to {frames[-1]} ({len(blocks)} blocks shown) as intended, zero at "
                + "; ".join(f"output {o} {zero[o]}" for o in range(BEAMS)))
    case.checks.append(check)


# scenarios
def workload():
    case = Case("workload", "sustained random full-rate input on all four beams, straight through", 11)
    s = case.stimulus
    s.reset()
    length = 3200
    for b in range(BEAMS):
        values = case.rng.integers(-2048, 2048, size=length // 2)
        values[0] = 1800 if b % 2 == 0 else -1800
        s.source(b, 0, values)
        expect_reconstruction(case, s.origin, b, 0, list(values), 8)
    s.finish(length)
    case.info["throughput_from"] = s.line(1100)
    case.info["throughput_to"] = s.line(3100)
    expect_status(case, s.origin, 0, 0, 0)
    return case


def straight():
    case = Case("straight", "straight-through reconstruction of impulses, tones, steps and noise on both source phases", 12)
    s = case.stimulus
    s.reset()
    length = 2300
    count = length // 2 - 2

    impulses = np.zeros(count)
    for position, value in [(0, 1500), (37, -2000), (100, 2047), (165, -1024), (230, 700), (231, -700),
                            (300, -2048), (420, 1200), (500, 333)]:
        impulses[position] = value
    impulses[600:] = tone(count - 600, 9, 900)
    beams = [
        (0, clip(impulses)),
        (1, clip(tone(count, 5, 1400) + tone(count, 20, 600))),
        (2, clip(np.where((np.arange(count) // 32) % 2 == 0, 1500, -1500))),
        (3, clip(np.concatenate([[1600], case.rng.normal(0, 700, count - 1)]))),
    ]
    for b, values in beams:
        s.source(b, b, values)
        expect_reconstruction(case, s.origin, b, b, values, 8)
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)
    return case


def broadband(case, count, level=500):
    values = case.rng.normal(0, level, count) + tone(count, int(case.rng.integers(0, 32)), level)
    return clip(values)


def configure(case, packets, start=1, beams=range(BEAMS)):
    """Send packets round-robin over the beams, one word every two cycles; returns the last cycle used."""
    s = case.stimulus
    next_free = {b: start for b in beams}
    order = list(beams)
    last = start
    for i, words in enumerate(packets):
        b = order[i % len(order)]
        last = max(last, s.packet(b, next_free[b], words))
        next_free[b] += 2 * len(words)
    return last


def groups():
    case = Case("groups", "even and odd shifts, band-edge, shifted-edge and overlapping groups, permuted schedule", 13)
    s = case.stimulus
    s.reset()
    length = 2300
    for b in range(BEAMS):
        s.source(b, 0, broadband(case, length // 2))

    routing = {
        0: [(0, 11, 10), (20, 31, 5)],
        1: [(0, 15, 0), (8, 31, 0), (4, 6, 20)],
        2: [(1, 14, 0), (16, 30, 17), (0, 31, 25)],
        3: [(20, 10, 0), (0, 31, 1)],
    }
    permutation = [1, 2, 3, 0]
    packets = []
    for o, entries in routing.items():
        for g, (first, last, source) in enumerate(entries):
            packets.append(routing_packet(o, g, first, last, source))
    for k in range(BLOCK_SLOTS):
        packets.append(schedule_packet(k, permutation))
    last = configure(case, packets)
    assert last < frame_start(0) - 40
    s.packet_ending(0, commit_packet(), frame_start(0) - 20)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, 0)
    expect_status(case, s.origin, 2, 1, 0)
    expect_switch(case, s.origin, [0, 1, 2], Tables().write(packets))
    case.info["routing"] = "; ".join(f"output {o} {entries}" for o, entries in routing.items())
    return case


def matched(elt, band, sign):
    """Full-scale input blocks m-3 to m that drive sub-band `band` of block m furthest towards `sign`."""
    response = np.zeros(4 * BLOCK_SLOTS)
    for t in range(len(response)):
        impulse = np.zeros(len(response))
        impulse[t] = 1.0
        response[t] = elt.analysis_float(impulse)[3, band]
    return np.where(sign * response >= 0, 2047, -2048)


def fullscale():
    case = Case("fullscale", "full-scale input through odd-shift groups, sub-band saturation and negation", 14)
    s = case.stimulus
    s.reset()
    length = 2300
    count = length // 2
    elt = load_module(ROOT / "model" / "elt.py", "elt")
    routing = {0: (1, 30, 0), 1: (0, 30, 1), 2: (3, 31, 0), 3: (0, 28, 3)}
    bands = [4, 11, 18, 25]

    # Blocks 4 to 19 saturate the group's source band in odd blocks 7, 11, 15 and 19, mostly below -32767
    first_slot = slot_of(sample_slot_from(INGRESS_LAG))
    inputs = []
    for b in range(BEAMS):
        x = tone(first_slot + count, bands[b] + 0.05, 2600, 0.4 * b) + tone(first_slot + count, (bands[b] + 9) % 32, 700)
        for block, sign in ((7, -1), (11, 1), (15, -1), (19, -1)):
            x[BLOCK_SLOTS * (block - 3):BLOCK_SLOTS * (block + 1)] = matched(elt, bands[b], sign)
        x[BLOCK_SLOTS * 21:BLOCK_SLOTS * 23] = case.rng.choice([-2048, 2047], size=2 * BLOCK_SLOTS)
        values = clip(x[first_slot:])
        inputs.append(values)
        s.source(b, 0, values)

    packets = [routing_packet(o, 0, *entry) for o, entry in routing.items()]
    configure(case, packets)
    s.packet_ending(1, commit_packet(), frame_start(0) - 20)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, 0)
    expect_switch(case, s.origin, [0, 1, 2], Tables().write(packets))

    # The case is only useful if a sub-band sample below -32767 meets a negation
    def check(expected, detail):
        report = []
        for o, entry in routing.items():
            x = np.zeros(first_slot + count + BLOCK_SLOTS, dtype=np.int64)
            x[first_slot:first_slot + count] = inputs[o]
            blocks = x[:len(x) // BLOCK_SLOTS * BLOCK_SLOTS].reshape(-1, BLOCK_SLOTS)
            raw = elt.core_d_array(elt.fold_array(*elt.history(blocks, 4)))
            route = resolve([entry] + [(31, 0, 0)] * 7, [o] * BLOCK_SLOTS)
            shown = [m for m in range(len(raw)) if egress_cycle(BLOCK_SLOTS * (m + 13)) < length]
            hits = [m for m in shown[1::2] for cell in route if cell is not None and cell[2] and raw[m, cell[1]] < -32767]
            if not hits:
                raise AssertionError(f"output {o}: no saturated negative sub-band sample is negated")
            report.append(f"output {o}: negated samples below -32767 in blocks {sorted(set(hits))}")
        return "; ".join(report)
    case.checks.append(check)
    return case


def packets():
    case = Case("packets", "good, bad, non-permutation, truncated and rejected packets, several beams at once, "
                           "control overflow, underrun and overrun, every table entry from every beam, each unused "
                           "bit on every beam", 15)
    s = case.stimulus

    # good packets on all beams at once
    s.reset()
    length = 1600
    for b in range(BEAMS):
        s.source(b, 0, broadband(case, length // 2))
    tables = Tables()
    # Packets completing together apply in beam order, so beam 3's group stands
    for b, entry in enumerate([(0, 31, 2), (0, 31, 4), (0, 31, 6), (2, 31, 0)]):
        words = routing_packet(2, 0, *entry)
        tables.write([words])
        s.packet_ending(b, words, 101)
    same_cycle = [routing_packet(1, 0, 4, 31, 0), schedule_packet(5, [1, 0, 2, 3]), schedule_packet(6, [1, 0, 2, 3])]
    s.packet_ending(0, commit_packet(), 151)
    for b, words in zip((3, 1, 2), same_cycle):
        s.packet_ending(b, words, 151)
    expect_status(case, s.origin, 0, 1, 0)
    expect_switch(case, s.origin, [0], tables.write(same_cycle))
    later = [routing_packet(3, 1, 5, 9, 30), routing_packet(0, 0, 0, 30, 1)]
    s.packet_ending(2, later[0], 401)
    s.packet_ending(1, later[1], 601)
    s.packet_ending(3, commit_packet(), frame_start(1) - 2)
    s.finish(length)
    expect_status(case, s.origin, 1, 2, 0)
    expect_switch(case, s.origin, [1], tables.copy().write(later))

    # bad check word beside good packets completing in the same cycle
    s.reset()
    length = 1000
    for b in range(BEAMS):
        s.source(b, 0, broadband(case, length // 2))
    good = [routing_packet(0, 0, 0, 31, 3), schedule_packet(9, [3, 2, 1, 0])]
    s.packet_ending(0, good[0], 101)
    s.packet_ending(1, routing_packet(1, 0, 0, 31, 5, corrupt=0x10), 101)
    s.packet_ending(2, good[1], 101)
    s.packet_ending(3, commit_packet(), 201)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, BAD_PACKET)
    expect_switch(case, s.origin, [0], Tables().write(good))

    # entry that is not a permutation, and unused bits set
    s.reset()
    length = 360
    s.packet_ending(2, schedule_packet(7, [0, 0, 2, 3]), 101)
    words = schedule_packet(8, [1, 0, 2, 3])
    words[1] |= 0x200
    s.packet_ending(1, with_check(words[:2]), 151)
    s.packet_ending(3, commit_packet(), 201)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, BAD_PACKET)

    # The parser rejects an undefined opcode at its header, so the next header starts a new packet
    s.reset()
    length = 360
    s.packet(0, 95, [0x800 | 5 << 8])
    s.packet_ending(0, commit_packet(), 107)
    s.packet(2, 131, [0x800])
    s.finish(length)
    expect_status(case, s.origin, 0, 1, BAD_PACKET)

    # header before the packet is complete
    s.reset()
    length = 360
    words = routing_packet(0, 1, 3, 5, 3)
    s.packet(1, 81, words[:2])
    s.packet_ending(1, schedule_packet(4, [0, 1, 3, 2]), 101)
    s.packet_ending(2, commit_packet(), 151)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, TRUNCATED)

    # payload word with no packet open
    s.reset()
    length = 360
    s.packet(3, 61, [0x123])
    s.packet_ending(3, commit_packet(), 101)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, TRUNCATED)

    # table and commit packets while a commit is pending
    s.reset()
    length = 360
    s.packet_ending(0, commit_packet(), 201)
    s.packet_ending(1, routing_packet(1, 0, 0, 31, 7), 251)
    s.packet_ending(2, commit_packet(), 281)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, COMMIT_PENDING)

    # Schedule headers on consecutive cycles overflow the queue, and each one that gets through truncates
    # the packet before it, so the outcome does not depend on which words are dropped
    s.reset()
    length = 360
    for i in range(12):
        s.put(i, 1, control(0x900 | i))
    s.source(1, 40, broadband(case, 170))
    s.source(0, 0, broadband(case, 75))
    values = broadband(case, 200)
    s.source(2, 0, values[:100])
    for i in range(6):
        s.put(200 + i, 2, sample(values[100 + i]))
    s.source(2, 206, values[106:])
    s.source(3, 0, broadband(case, 180))
    s.finish(length)
    expect_status(case, s.origin, 0, 0, [UNDERRUN | TRUNCATED, CONTROL_OVERFLOW | TRUNCATED,
                                         OVERRUN | TRUNCATED, TRUNCATED])

    table_rounds(case)
    return case


def commit():
    case = Case("commit", "commits just before, on and just after a read-side frame start, a rejected table packet "
                          "while a commit is pending, and banks exchanged inside one group", 16)
    s = case.stimulus
    s.reset()
    length = 2100
    for b in range(BEAMS):
        s.source(b, 0, broadband(case, length // 2, 600))

    # first table set, committed two cycles before frame start 0
    packets = [routing_packet(1, 0, 2, 31, 0), routing_packet(2, 0, 0, 30, 1),
               routing_packet(3, 0, 0, 15, 16), routing_packet(3, 1, 16, 31, 0)]
    configure(case, packets)
    s.packet_ending(1, commit_packet(), frame_start(0) - 2)
    expect_status(case, s.origin, 0, 1, 0)
    first = Tables().write(packets)
    expect_switch(case, s.origin, [0, 1], first)

    # outputs 0 and 1 exchange banks at positions 16 to 31, committed on frame start 1
    start = status_egress(0) + 11
    packets = [schedule_packet(k, [1, 0, 2, 3]) for k in range(16, 32)]
    configure(case, packets, start=start)
    expect_switch(case, s.origin, [2, 3], first.copy().write(packets))
    s.packet_ending(2, commit_packet(), frame_start(1))
    s.packet_ending(3, routing_packet(0, 0, 0, 31, 3), frame_start(1) + 68)
    expect_status(case, s.origin, 1, 1, 0)
    expect_status(case, s.origin, 2, 2, COMMIT_PENDING)

    # commit alone two cycles after frame start 2
    s.packet_ending(0, commit_packet(), frame_start(2) + 2)
    s.finish(length)
    expect_status(case, s.origin, 3, 3, COMMIT_PENDING)
    return case


def phases():
    case = Case("phases", "sources on both phases relative to reset release, first sample in cycle 0, "
                          "words during reset ignored", 17)
    s = case.stimulus

    # first release: a start and a cadence of its own on every beam
    s.reset(4)
    case.noise_in_reset()
    length = 900
    count = length // 2 - 4
    starts = [0, 1, 2, 3]
    first_values = [1500, -1700, 1300, -1100]
    signals = []
    for b in range(BEAMS):
        values = broadband(case, count, 600)
        values[0] = first_values[b]
        signals.append(values)
    for b in range(3):
        s.source(b, starts[b], signals[b])
        expect_reconstruction(case, s.origin, b, starts[b], signals[b], 8)

    # Beam 3 sends pairs on adjacent cycles at the average slot rate
    for i, value in enumerate(signals[3]):
        s.put(3 + 4 * (i // 2) + i % 2, 3, sample(value))
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)

    # second release an odd number of cycles later, so every source changes phase
    s.reset(4)
    case.noise_in_reset()
    length = 900
    s.finish(length)
    values = [broadband(case, length, 600) for _ in range(BEAMS)]
    s.continue_sources(values, first_values)
    expect_status(case, s.origin, 0, 0, 0)
    return case


def reset():
    case = Case("reset", "reset in mid-traffic against a model restarted from zero, clean first status, "
                         "one-cycle reset pulse and samples in the first cycle after reset, resets while a status "
                         "word is on its way, scan shift followed by a functional reset, a run in test mode", 18)
    case.restart = True
    s = case.stimulus

    # traffic with a routing change and a bad packet
    s.reset()
    length = 1250
    for b in range(BEAMS):
        s.source(b, b % 2, broadband(case, length // 2 - 1, 600))
    packets = [routing_packet(0, 0, 3, 31, 0), routing_packet(0, 1, 0, 2, 29), schedule_packet(12, [3, 2, 1, 0])]
    configure(case, packets, beams=(0, 2))
    s.packet_ending(1, commit_packet(), 201)
    s.packet_ending(2, routing_packet(1, 0, 0, 31, 1, corrupt=1), 401)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, 0)
    expect_status(case, s.origin, 1, 1, BAD_PACKET)
    expect_switch(case, s.origin, [0, 1], Tables().write(packets))

    # reset for two cycles while every source keeps its cadence
    s.reset(2)
    length = 900
    s.finish(length)
    values = [broadband(case, length, 600) for _ in range(BEAMS)]
    s.continue_sources(values, [-1700, 1700, -1600, 1600])
    expect_status(case, s.origin, 0, 0, 0)
    expect_switch(case, s.origin, [0], Tables())

    # one-cycle pulse, then samples from the first cycle after reset
    s.reset(1)
    case.noise_in_reset()
    length = 850
    for b in range(BEAMS):
        values = broadband(case, length // 2 - 1, 600)
        values[0] = [1900, -1900, 1200, -1300][b]
        s.source(b, b % 2, values)
        expect_reconstruction(case, s.origin, b, b % 2, values, 8)
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)

    # Reset while the first status word, flagged by a bad packet, is in the spine, in the partition and at
    # the egress, then late in a block
    launch = next_control(frame_start(0))
    for low, end in ((1, launch + 1), (2, launch + 6), (1, status_egress(0)), (2, 871)):
        s.reset(low)
        for b in range(BEAMS):
            s.source(b, b % 2, broadband(case, end // 2, 600))
        s.packet_ending(2 * (low - 1), routing_packet(3, 0, 0, 31, 2, corrupt=4), 101)
        s.finish(end)
        if end >= status_egress(0):
            expect_status(case, s.origin, 0, 0, BAD_PACKET)
    s.reset(1)
    length = 420
    for b in range(BEAMS):
        s.source(b, 1 - b % 2, broadband(case, length // 2 - 1, 600))
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)

    mode_changes(case)
    return case


def mode_changes(case):
    """Scan shift and test mode between functional runs."""
    s = case.stimulus

    # functional traffic with a routing change
    s.reset()
    length = 1000
    for b in range(BEAMS):
        s.source(b, b % 2, broadband(case, length // 2 - 1, 600))
    packets = [routing_packet(2, 0, 0, 31, 3), schedule_packet(20, [1, 0, 3, 2])]
    configure(case, packets, beams=(0, 2))
    s.packet_ending(1, commit_packet(), 201)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, 0)
    expect_switch(case, s.origin, [0], Tables().write(packets))

    # Shift with rst_n high, then low in test mode, and a functional reset after it
    s.shift([(1, 0)] * 6 + [(1, 1)] * 4 + [(0, 1)] * 6 + [(0, 0)] * 4 + [(1, 0)] * 4)
    s.reset()
    length = 900
    for b in range(BEAMS):
        values = broadband(case, length // 2 - 1, 600)
        values[0] = [1600, -1500, 1400, -1300][b]
        s.source(b, b % 2, values)
        expect_reconstruction(case, s.origin, b, b % 2, values, 8)
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)
    expect_switch(case, s.origin, [0], Tables())

    # test mode from the second reset line on, released directly
    s.reset(6, test_mode=True)
    length = 900
    for b in range(BEAMS):
        values = broadband(case, length // 2 - 1, 600)
        values[0] = [-1800, 1700, -1600, 1500][b]
        s.source(b, 1 - b % 2, values)
        if b != 1:
            expect_reconstruction(case, s.origin, b, 1 - b % 2, values, 8)
    packets = [routing_packet(1, 0, 1, 30, 2), routing_packet(1, 1, 0, 0, 0)]
    configure(case, packets, beams=(1, 3))
    s.packet_ending(0, commit_packet(), 221)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, 0)
    expect_switch(case, s.origin, [0], Tables().write(packets))

    # Shift in test mode with rst_n falling in it, and leave test mode before the shift ends
    # The next run then starts from a functional reset; the pulse case covers direct resets in test mode.
    s.shift([(1, 1)] * 8 + [(0, 1)] * 4 + [(0, 0)] * 4)
    s.reset(5)
    length = 420
    for b in range(BEAMS):
        s.source(b, b % 2, broadband(case, length // 2 - 1, 600))
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)


def pulse_traffic(case, length, first_values, odd_beams=(), straight=True):
    """Samples at the slot rate on every beam from cycle 0, or cycle 1 on odd_beams, to the end of the run."""
    s = case.stimulus
    for b in range(BEAMS):
        start = 1 if b in odd_beams else 0
        values = broadband(case, (length - start + 1) // 2, 600)
        values[0] = first_values[b]
        s.source(b, start, values)
        if straight and length >= 900:
            expect_reconstruction(case, s.origin, b, start, values, 8)


def expect_busy(case, line):
    """Egress samples on every beam in the block before a pulse, so that both buses carry samples in every slot."""
    origin = max(o for o in case.stimulus.origins + case.stimulus.pulses if o < line)

    def check(expected, detail):
        for b in range(BEAMS):
            words = [word_at(expected, i, b) for i in range(line - 64, line)]
            samples = [w for w in words if w >> 12 == 2]
            if len(samples) != 32 or not any(w & 0xFFF for w in samples):
                raise AssertionError(f"pulse at line {line}: beam {b} has no traffic in the block before it")
        return f"pulse at line {line}, cycle {line - origin} of its run ({(line - origin) % 64} of the block), in traffic"
    case.checks.append(check)


def pulse():
    case = Case("pulse", "reset pulses between two clock edges in test mode, in mid-traffic at several cycles of "
                         "the 64-cycle block, on consecutive lines and while a status word is on its way, against a "
                         "model restarted at each pulse", 19)
    s = case.stimulus

    # held reset in test mode, traffic with a bad packet
    s.reset(6, test_mode=True)
    length = 1100
    pulse_traffic(case, length, [1800, -1700, 1600, -1500])
    s.packet_ending(2, routing_packet(3, 0, 0, 31, 2, corrupt=4), 101)
    s.finish(length)
    expect_status(case, s.origin, 0, 0, BAD_PACKET)
    expect_busy(case, s.line(length))

    # routing change and commit, two beams on the odd phase
    s.pulse()
    length = 1013
    pulse_traffic(case, length, [-1900, 1800, -1400, 1300], odd_beams=(1, 3), straight=False)
    packets = [routing_packet(0, 0, 2, 31, 0), routing_packet(0, 1, 0, 1, 30), schedule_packet(7, [2, 3, 0, 1])]
    configure(case, packets, beams=(0, 2))
    s.packet_ending(1, commit_packet(), 201)
    s.finish(length)
    expect_status(case, s.origin, 0, 1, 0)
    expect_status(case, s.origin, 1, 1, 0)
    expect_switch(case, s.origin, [0], Tables().write(packets))
    expect_busy(case, s.line(length))

    # pulses on consecutive lines, a sample on every beam in each
    for length in (1, 2, 1):
        s.pulse()
        pulse_traffic(case, length, [-1000, 1000, -900, 900])
        s.finish(length)

    # clean tables and status after the pulses
    s.pulse()
    length = 992
    pulse_traffic(case, length, [1500, -1600, 1700, -1800])
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)
    expect_switch(case, s.origin, [0], Tables())
    expect_busy(case, s.line(length))

    # pulses while a flagged status word is in the partition and at the switch's input
    for offset, first in ((6, [1200, -1300, 1400, -1500]), (2, [-1500, 1400, -1300, 1200])):
        s.pulse()
        length = next_control(frame_start(0)) + offset
        pulse_traffic(case, length, first)
        s.packet_ending(0, routing_packet(1, 0, 0, 31, 2, corrupt=2), 101)
        s.finish(length)

    # pulses late and early in a block
    for length, first in ((1087, [-1600, 1500, -1400, 1300]), (1024, [1700, -1800, 1900, -1600])):
        s.pulse()
        pulse_traffic(case, length, first)
        s.finish(length)
        expect_status(case, s.origin, 0, 0, 0)
        expect_busy(case, s.line(length))
    s.pulse()
    length = 960
    pulse_traffic(case, length, [-1300, 1200, -1100, 1000])
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)

    # functional reset after the pulses
    s.reset(5, test_mode=False)
    length = 900
    pulse_traffic(case, length, [1400, -1400, 1300, -1300], odd_beams=(1, 3))
    s.finish(length)
    expect_status(case, s.origin, 0, 0, 0)
    return case


def with_unused(packet, word, bit):
    """A packet with one unused payload bit set and a check word that matches it."""
    words = list(packet[:-1])
    words[word] |= 1 << bit
    return with_check(words)


SCHEDULE_UNUSED = [(0, 5), (0, 6), (0, 7), (1, 8), (1, 9), (1, 10)]
ROUTING_UNUSED = [(0, 5), (0, 6), (0, 7), (1, 10), (2, 5), (2, 6), (2, 7), (2, 8), (2, 9), (2, 10)]
COMMIT_UNUSED = [(0, bit) for bit in range(8)]


def table_rounds(case):
    """Four rounds in which every beam writes every table entry once, each committed for one frame."""
    s = case.stimulus
    s.reset()
    length = 2840
    for b in range(BEAMS):
        s.source(b, 0, broadband(case, length // 2, 600))

    # Beam b always writes permutation b and takes run (b + r) mod 4 of the schedule and output (b + r) mod 4 of
    # the routing table in round r, so a missed or misdirected write shows as a bank or source change
    permutations = [[(o + b) % BEAMS for o in range(BEAMS)] for b in range(BEAMS)]
    others = [[1, 0, 3, 2], [2, 3, 1, 0], [3, 2, 0, 1], [0, 2, 1, 3]]
    table_variants = [("schedule", word, bit) for word, bit in SCHEDULE_UNUSED]
    table_variants += [("routing", word, bit) for word, bit in ROUTING_UNUSED]
    table_variants = [table_variants[i] for i in (0, 6, 1, 7, 2, 8, 3, 9, 4, 10, 5, 11, 12, 13, 14, 15)]
    sources = []
    for r in range(4):
        rows = []
        for g in range(8):
            while True:
                row = [int(v) for v in case.rng.choice(29, size=BEAMS, replace=False)]
                if r == 0 or all(row[o] != sources[r - 1][g][o] for o in range(BEAMS)):
                    break
            rows.append(row)
        sources.append(rows)

    # Each round starts once the status word shows the previous commit, as a controller must wait for it
    intended = Tables()
    for r in range(4):
        start = 1 if r == 0 else status_egress(r - 1) + 11
        words = {b: [] for b in range(BEAMS)}
        for b in range(BEAMS):
            run = (b + r) % 4
            output = (b + r) % 4

            # A bad commit that got through would hold every table packet of the round back
            for j in range(2):
                words[b].append(with_unused(commit_packet(), *COMMIT_UNUSED[2 * ((r + b) % 4) + j]))
            for k in range(8 * run, 8 * run + 8):
                words[b].append(schedule_packet(k, permutations[b]))
            for g in range(8):
                words[b].append(routing_packet(output, g, 4 * g, 4 * g + 3, sources[r][g][output]))
            for j in range(4):
                kind, word, bit = table_variants[4 * ((r + b) % 4) + j]
                if kind == "schedule":
                    bad = schedule_packet(8 * run + 2 + 2 * j, others[j])
                else:
                    g = 2 * j + 1
                    bad = routing_packet(output, g, 4 * g, 4 * g + 3, (sources[r][g][output] + 7) % 29)
                words[b].append(with_unused(bad, word, bit))
        last = start
        for b in range(BEAMS):
            cycle = start
            for packet in words[b]:
                cycle = s.packet(b, cycle, packet) + 2
            last = max(last, cycle)
            intended.write(words[b][2:18])
        commit_beam = r % BEAMS
        commit_end = s.packet(commit_beam, last, commit_packet())

        # Table packets to every entry while the commit is pending, each different from the entry it targets
        cycle = commit_end + 10
        end = cycle
        for b in range(BEAMS):
            rejected = []
            for j in range(2):
                k = 8 * r + 2 * b + j
                rejected.append(schedule_packet(k, others[(b + j) % 4]))
                output, g = k // 8, k % 8
                rejected.append(routing_packet(output, g, 4 * g, 4 * g + 3, (sources[r][g][output] + 13) % 29))
            position = cycle
            for packet in rejected:
                position = s.packet(b, position, packet) + 2
            end = max(end, position)
        assert end + 20 < frame_start(r), f"round {r} ends at cycle {end}, frame start {frame_start(r)}"
        expect_switch(case, s.origin, [r], intended.copy())
        expect_status(case, s.origin, r, r + 1, BAD_PACKET | COMMIT_PENDING)
    s.finish(length)
    expect_outcomes(case, s.origin, {"applied": 4 * (16 * BEAMS + 1), "bad packet": 4 * 6 * BEAMS,
                                     "commit pending": 4 * 4 * BEAMS})


def clear():
    case = Case("clear", "status-clear packets: every switch flag cleared, events in the clear's own cycle on other "
                         "beams, clears beside a status launch and a pending commit, clears together, malformed and "
                         "truncated clears, a reset in mid-clear, partition flags reported once after a clear", 20)
    clear_flags(case)
    same_cycle_events(case)
    clears_and_commits(case)
    malformed_clears(case)
    clear_and_reset(case)
    partition_flags(case)
    return case


def traffic(case, length):
    for b in range(BEAMS):
        case.stimulus.source(b, 0, broadband(case, length // 2, 600))


def clear_flags(case):
    """All three switch flags cleared at once, clears beside a status launch, events just before and after a clear."""
    s = case.stimulus
    s.reset()
    length = status_egress(3) + 10
    traffic(case, length)
    bad_routing = routing_packet(1, 0, 0, 31, 3, corrupt=8)

    # three flags and a commit before the first status word
    first = [routing_packet(0, 0, 0, 30, 1)]
    s.packet_ending(3, first[0], 81)
    s.packet_ending(0, bad_routing, 101)
    s.packet_ending(1, [0x123], 121)
    s.packet_ending(2, commit_packet(), 141)
    s.packet_ending(3, routing_packet(1, 0, 0, 31, 2), 161)

    # Clear one cycle after launch 0, so that status 0 keeps the flags and status 1 is the first without them
    s.packet_ending(0, clear_packet(), launch(0) + 1)

    # new flags and a commit, then a clear in the read-side frame start in which the commit takes effect
    second = [schedule_packet(5, [1, 0, 2, 3])]
    s.packet_ending(3, [0x2AA], 901)
    s.packet_ending(1, [0x800 | 6 << 8], 951)
    s.packet_ending(3, second[0], 951)
    s.packet_ending(0, commit_packet(), 1001)
    s.packet_ending(2, schedule_packet(6, [0, 1, 3, 2]), 1101)
    s.packet_ending(1, clear_packet(), frame_start(2))

    # Events arrive every second cycle, so these are the nearest ones before and after the clear
    t = 1401
    s.packet_ending(2, [0x155], t - 2)
    s.packet_ending(3, clear_packet(), t)
    s.packet_ending(0, bad_routing, t + 2)
    s.finish(length)

    expect_status(case, s.origin, 0, 1, BAD_PACKET | TRUNCATED | COMMIT_PENDING)
    expect_status(case, s.origin, 1, 1, 0)
    expect_status(case, s.origin, 2, 2, 0)
    expect_status(case, s.origin, 3, 2, BAD_PACKET)
    expect_switch(case, s.origin, [0, 1], Tables().write(first))
    expect_switch(case, s.origin, [2, 3], Tables().write(first + second))
    expect_packets(case, s.origin, [(launch(0) + 1, 0, "applied"), (frame_start(2), 1, "applied"),
                                    (t - 2, 2, "truncated"), (t, 3, "applied"), (t + 2, 0, "bad packet")])
    expect_outcomes(case, s.origin, {"applied": 7, "bad packet": 3, "truncated": 3, "commit pending": 2})


def same_cycle_events(case):
    """A clear and a bad, truncated or rejected packet raised in the same cycle on two beams, in both beam orders."""
    s = case.stimulus
    s.reset()
    length = status_egress(5) + 10
    traffic(case, length)
    wanted = []

    # One frame each: (flag, event beam, clear beam); the other flags are raised earlier in the frame
    for j, (flag, event_beam, clear_beam) in enumerate([(BAD_PACKET, 0, 3), (BAD_PACKET, 3, 0),
                                                       (TRUNCATED, 1, 2), (TRUNCATED, 2, 1),
                                                       (COMMIT_PENDING, 0, 1), (COMMIT_PENDING, 3, 2)]):
        base = frame_start(j) - frame_start(0)
        t = base + 261
        others = [b for b in range(BEAMS) if b not in (event_beam, clear_beam)]
        if flag == BAD_PACKET:
            s.packet_ending(others[0], [0x456], base + 61)
            s.packet_ending(others[1], commit_packet(), base + 101)
            s.packet_ending(clear_beam, schedule_packet(9, [2, 3, 0, 1]), base + 141)
            if event_beam == 0:
                s.packet_ending(event_beam, routing_packet(3, 2, 8, 12, 8, corrupt=0x40), t)
            else:
                s.packet_ending(event_beam, [0x800 | 5 << 8], t)
            outcome = "bad packet"
        elif flag == TRUNCATED:
            s.packet_ending(others[0], schedule_packet(11, [0, 1, 2, 3], corrupt=1), base + 61)
            if event_beam == 1:
                s.packet_ending(others[1], commit_packet(), base + 101)
                s.packet_ending(others[0], routing_packet(2, 1, 4, 7, 4), base + 141)
                s.packet_ending(event_beam, [0x3FF], t)
            else:
                # The header of a commit cuts off an open routing packet, and the commit then completes
                s.packet_ending(event_beam, routing_packet(1, 3, 0, 3, 0)[:2], base + 203)
                s.packet_ending(event_beam, commit_packet(), t + 2)
            outcome = "truncated"
        else:
            s.packet_ending(others[0], routing_packet(0, 0, 0, 31, 5, corrupt=2), base + 61)
            s.packet_ending(others[1], [0x0F0], base + 81)
            s.packet_ending(others[0], commit_packet(), base + 141)
            if event_beam == 0:
                s.packet_ending(event_beam, routing_packet(3, 0, 1, 31, 0), t)
            else:
                s.packet_ending(event_beam, commit_packet(), t)
            outcome = "commit pending"
        s.packet_ending(clear_beam, clear_packet(), t)
        expect_status(case, s.origin, j, j + 1, flag)
        wanted += [(t, event_beam, outcome), (t, clear_beam, "applied")]
    s.finish(length)

    expect_switch(case, s.origin, [0, 1, 2, 3, 4, 5], Tables())
    expect_packets(case, s.origin, wanted)
    expect_outcomes(case, s.origin, {"applied": 12, "bad packet": 6, "truncated": 6, "commit pending": 5})


def clears_and_commits(case):
    """Clears while a commit is pending and in the commit's completion cycle, and two clears in one cycle."""
    s = case.stimulus
    s.reset()
    length = status_egress(2) + 10
    traffic(case, length)

    # clear while the commit is pending
    first = [routing_packet(2, 0, 2, 31, 0)]
    s.packet_ending(3, first[0], 41)
    s.packet_ending(1, schedule_packet(4, [1, 1, 2, 3]), 61)
    s.packet_ending(2, [0x2F0], 81)
    s.packet_ending(0, commit_packet(), 201)
    s.packet_ending(3, clear_packet(), 251)

    # clear in the cycle in which a commit completes
    second = [schedule_packet(3, [3, 2, 1, 0])]
    s.packet_ending(3, [0x800 | 7 << 8], 553)
    s.packet_ending(0, [0x0AB], 573)
    s.packet_ending(0, second[0], 633)
    s.packet_ending(1, commit_packet(), 713)
    s.packet_ending(2, clear_packet(), 713)

    # two clears in one cycle with a stray payload word on a beam between them
    s.packet_ending(0, routing_packet(1, 7, 3, 6, 3, corrupt=0x100), 1065)
    s.packet_ending(2, commit_packet(), 1105)
    s.packet_ending(3, routing_packet(1, 0, 0, 31, 1), 1145)
    for b in (0, 3):
        s.packet_ending(b, clear_packet(), 1285)
    s.packet_ending(1, [0x3FF], 1285)
    s.finish(length)

    expect_status(case, s.origin, 0, 1, 0)
    expect_status(case, s.origin, 1, 2, 0)
    expect_status(case, s.origin, 2, 3, TRUNCATED)
    tables = Tables().write(first)
    expect_switch(case, s.origin, [0], tables)
    expect_switch(case, s.origin, [1, 2], tables.copy().write(second))
    expect_packets(case, s.origin, [(201, 0, "applied"), (251, 3, "applied"), (713, 1, "applied"),
                                    (713, 2, "applied"), (1285, 0, "applied"), (1285, 3, "applied"),
                                    (1285, 1, "truncated")])
    expect_outcomes(case, s.origin, {"applied": 9, "bad packet": 3, "truncated": 3, "commit pending": 1})


def malformed_clears(case):
    """Clears with a wrong check word or header bits set, cut off by a header, and followed by a payload word."""
    s = case.stimulus
    s.reset()
    length = status_egress(4) + 10
    traffic(case, length)

    # wrong check word
    s.packet_ending(0, [0x3C3], 61)
    s.packet_ending(1, clear_packet(corrupt=1), 101)

    # header bit 0 set, with a check word that matches it
    s.packet_ending(2, clear_packet(), 553)
    s.packet_ending(0, commit_packet(), 593)
    s.packet_ending(1, routing_packet(2, 4, 16, 20, 16), 633)
    s.packet_ending(3, clear_packet(bits=0x01), 673)

    # Header bit 7 set and cut off by a schedule header, whose packet completes once the commit has taken effect
    late = schedule_packet(20, [2, 0, 3, 1])
    s.packet_ending(0, clear_packet(), 1065)
    s.packet_ending(1, commit_packet(), 1105)
    s.packet_ending(2, schedule_packet(21, [2, 0, 3, 1]), 1125)
    s.packet_ending(3, [0x800 | 4 << 8 | 0x80], 1165)
    s.packet_ending(3, late[:1], 1185)
    s.packet_ending(3, late[1:], frame_start(2) + 16)

    # clear header cut off by the header of a commit
    s.packet_ending(1, clear_packet(), 1577)
    s.packet_ending(0, [0x800 | 7 << 8 | 0x12], 1617)
    s.packet_ending(2, [0x800 | 4 << 8], 1657)
    s.packet_ending(2, commit_packet(), 1679)

    # payload word in the cycle after a complete clear
    s.packet_ending(3, clear_packet() + [0x3FF], 2103)
    s.finish(length)

    expect_status(case, s.origin, 0, 0, BAD_PACKET | TRUNCATED)
    expect_status(case, s.origin, 1, 1, BAD_PACKET | COMMIT_PENDING)
    expect_status(case, s.origin, 2, 2, TRUNCATED | COMMIT_PENDING)
    expect_status(case, s.origin, 3, 3, BAD_PACKET | TRUNCATED)
    expect_status(case, s.origin, 4, 3, TRUNCATED)
    expect_switch(case, s.origin, [2], Tables())
    expect_switch(case, s.origin, [3, 4], Tables().write([late]))
    expect_packets(case, s.origin, [(101, 1, "bad packet"), (553, 2, "applied"), (673, 3, "bad packet"),
                                    (1065, 0, "applied"), (1185, 3, "truncated"), (1577, 1, "applied"),
                                    (1677, 2, "truncated"), (2101, 3, "applied"), (2103, 3, "truncated")])
    expect_outcomes(case, s.origin, {"applied": 8, "bad packet": 3, "truncated": 4, "commit pending": 2})


def clear_and_reset(case):
    """Functional reset after a clear header has arrived and before its check word."""
    s = case.stimulus
    s.reset()
    end = 402
    traffic(case, end)
    s.packet_ending(0, routing_packet(0, 5, 9, 9, 9, corrupt=0x200), 101)
    sent = s.packet_ending(1, clear_packet(), end + 1)
    s.finish(end)
    expect_status(case, s.origin, 0, 0, BAD_PACKET)
    origin = s.origin

    # The run must end between the header's arrival and the check word's
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        arrivals = [c + COMPLETE_LAG for c, b, word in epoch.upstream_words if b == 1]
        if len(arrivals) != 2 or not arrivals[0] < epoch.cycles <= arrivals[1]:
            raise AssertionError(f"clear words of beam 1 arrive in cycles {arrivals}, run of {epoch.cycles} cycles")
        return (f"clear presented in cycle {sent}, header arrives in cycle {arrivals[0]}, reset asserted in cycle "
                f"{epoch.cycles - 1}, check word due in cycle {arrivals[1]}")
    case.checks.append(check)

    # The check word sent again after the reset finds no packet open
    s.reset()
    length = status_egress(1) + 10
    traffic(case, length)
    s.packet_ending(1, [0x3FF], 61)
    s.packet_ending(1, clear_packet(), 601)
    s.finish(length)
    expect_status(case, s.origin, 0, 0, TRUNCATED)
    expect_status(case, s.origin, 1, 0, 0)
    expect_packets(case, s.origin, [(61, 1, "truncated"), (601, 1, "applied")])


def partition_flags(case):
    """Underrun, overrun and control overflow reported once after clears sent on the overflowed beam."""
    s = case.stimulus
    s.reset()
    length = status_egress(1) + 10

    # Clear words on consecutive cycles fill beam 2's queue, which then drops every second word from the seventh
    # on. Three clears pass whole, then only headers, each cutting off the clear before it, and the clear sent
    # later cuts off the last one.
    for i in range(12):
        s.put(i, 2, control(0xC00 if (i < 6) == (i % 2 == 0) else 0x3FF))
    s.source(2, 40, broadband(case, length // 2 - 20, 600))
    s.source(0, 0, broadband(case, 75, 600))
    values = broadband(case, length // 2 + 10, 600)
    s.source(1, 0, values[:100])
    for i in range(6):
        s.put(200 + i, 1, sample(values[100 + i]))
    s.source(1, 206, values[106:])
    s.source(3, 0, broadband(case, length // 2, 600))
    s.packet_ending(3, routing_packet(2, 2, 5, 6, 7, corrupt=0x20), 101)
    s.packet_ending(2, clear_packet(), 601)
    s.finish(length)

    switch = BAD_PACKET | TRUNCATED
    expect_status(case, s.origin, 0, 0, [UNDERRUN | switch, OVERRUN | switch, CONTROL_OVERFLOW | switch, switch])
    # Status 0 carries the mark of the first clears, so only beam 0's underruns, which go on, show again
    expect_status(case, s.origin, 1, 0, [UNDERRUN, 0, 0, 0])
    expect_packets(case, s.origin, [(17, 2, "applied"), (21, 2, "truncated"), (23, 2, "truncated"),
                                    (599, 2, "truncated"), (601, 2, "applied")])
    expect_outcomes(case, s.origin, {"applied": 4, "bad packet": 1, "truncated": 3})



def flags():
    case = Case("flags", "partition flags cleared by the marked status word: clears beside a status launch and while "
                         "a word is on its way, events before a clear, in the marked word's arrival and send cycles, "
                         "a clear whose own words overflow the queue, clears in consecutive frames, sub-band samples "
                         "with bit 12 set, a clear before a reset and during one, every flag on every beam", 21)
    marked_words(case)
    reset_after_clear(case)
    port_rule(case)
    clears_in_flight(case)
    resets_near_mark(case)
    return case


# partition flag timing
def arrival(frame):
    return launch(frame) + STATUS_HOP


def send(frame):
    return next_control(arrival(frame))


def steady_source(case, length, gaps):
    """Samples in every even cycle that is still free, except the cycles listed per beam."""
    s = case.stimulus
    for b in range(BEAMS):
        for c in range(0, length - 1, 2):
            if c not in gaps.get(b, ()) and s.free(c, b):
                s.put(c, b, sample(case.rng.normal(0, 600)))


def extra_samples(case, beam, cycles):
    for c in cycles:
        case.stimulus.put(c, beam, sample(case.rng.normal(0, 600)))


def control_burst(case, beam, drop, words):
    """Seven control words on consecutive cycles, of which the last is dropped in cycle `drop`."""
    for i, word in enumerate(words):
        case.stimulus.put(drop - 8 + i, beam, control(word))


def expect_marks(case, origin, marked, frames):
    """Frames whose status word the model marks, out of the first `frames`."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        found = [j for j, status in enumerate(epoch.status[:frames]) if status["marked"]]
        if found != marked:
            raise AssertionError(f"marked status words {found}, intended {marked}")
        return f"marked status words {found}"
    case.checks.append(check)


def expect_events(case, origin, beam, bit, cycles):
    """Cycles in which the model raises a partition flag, for events that a scenario places exactly."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        raised = epoch.partition_events[beam].get(bit, [])
        missing = [c for c in cycles if c not in raised]
        if missing:
            raise AssertionError(f"beam {beam}: flag {bit:03x} not raised in cycles {missing}")
        return f"beam {beam}: flag {bit:03x} raised in cycles {cycles}"
    case.checks.append(check)


def expect_sample_bit(case, origin, first, last):
    """Negative downstream samples with bit 12 set reach every partition between cycles `first` and `last`."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        counts = []
        for o in range(BEAMS):
            count = 0
            for slot in range(slot_of(first - STATUS_HOP), slot_of(last - STATUS_HOP) + 1):
                block, k = divmod(slot, BLOCK_SLOTS)
                block -= READ_LAG_BLOCKS
                value = epoch.switched[o, block, k] if block >= 0 else 0
                if first < cycle_of(slot) + STATUS_HOP < last and value < 0 and value & 0x1000:
                    count += 1
            if count == 0:
                raise AssertionError(f"beam {o}: no negative downstream sample with bit 12 set in cycles {first} to "
                                     f"{last}")
            counts.append(count)
        return f"negative downstream samples with bit 12 set in cycles {first} to {last}: {counts}"
    case.checks.append(check)


def marked_words(case):
    """Eight frames of clears and flag events on every beam, placed against the status words' cycles."""
    s = case.stimulus
    s.reset()
    length = status_egress(8) + 10
    gaps = {b: set() for b in range(BEAMS)}
    filler = [0x0F0] * 7

    # Sources send in even cycles, so a slot takes each sample in the next cycle and the buffer is empty at every
    # write. Two extra samples in odd cycles raise an overrun in the cycle of the second, and one is enough once
    # a sample stays in the buffer after an overrun. A missing sample raises an underrun one cycle after its
    # write cycle, or two missing ones when a sample stays in the buffer.

    # Frame 0: every kind of flag, and a clear in the cycle after launch 0
    gaps[0] |= {100, 102}
    extra_samples(case, 1, [197, 199])
    control_burst(case, 2, 250, filler)
    gaps[3].add(150)
    extra_samples(case, 3, [323, 325])
    s.packet_ending(0, clear_packet(), launch(0) + 1)
    extra_samples(case, 1, [323])

    # Frame 1: events after status 0 is sent, in the marked word's arrival and send cycles, and one cycle later
    extra_samples(case, 3, [send(0) - 1])
    extra_samples(case, 2, [597, 599])
    extra_samples(case, 1, [arrival(1) - 2])
    control_burst(case, 3, send(1), filler)
    extra_samples(case, 0, [send(1) - 3, send(1) - 1])

    # Frame 2: a clear in the cycle before launch 2 and one while status 2 is on its way
    extra_samples(case, 1, [launch(2) - 5])
    s.packet_ending(0, clear_packet(), launch(2) - 1)
    gaps[2] |= {arrival(2) - 3, arrival(2) - 5}
    s.packet_ending(2, clear_packet(), launch(2) + 3)
    control_burst(case, 1, send(2), filler)

    # Frame 3: three clears whose words fill beam 3's queue, which drops the header of a fourth
    control_burst(case, 3, 2008, [0xC00, 0x3FF] * 3 + [0xC00])

    # Frames 4 and 5: flags with no clear, kept over two status words while samples with bit 12 set pass
    gaps[0] |= {2500, 2502}
    extra_samples(case, 2, [2597, 2599])
    gaps[1].add(3000)
    expect_sample_bit(case, s.origin, send(5), send(6))
    s.packet_ending(1, clear_packet(), launch(6) + 1)

    # Frame 7: a control overflow in the send cycle of the marked word
    # At 8 multipliers underruns and overruns fall in sample slots only, so the send cycle, a control slot, can
    # only see a control overflow.
    control_burst(case, 0, send(7), filler)
    steady_source(case, length, gaps)
    s.finish(length)

    # Each marked word reports the flags raised since the previous marked word was sent, an event in that send
    # cycle included, and the switch's truncations from the fillers show until the next clear
    u, o, f, t = UNDERRUN, OVERRUN, CONTROL_OVERFLOW, TRUNCATED
    expect_status(case, s.origin, 0, 0, [u | t, o | t, u | f | t, u | o | t])
    expect_status(case, s.origin, 1, 0, [u, o, u | o | f, u | o])
    expect_status(case, s.origin, 2, 0, [o, u | o, u, u | f])
    expect_status(case, s.origin, 3, 0, [t, u | f | t, t, t])
    expect_status(case, s.origin, 4, 0, [0, 0, 0, u | f])
    expect_status(case, s.origin, 5, 0, [u, 0, o, 0])
    expect_status(case, s.origin, 6, 0, [u, u, o, 0])
    expect_status(case, s.origin, 7, 0, [u, u, o, 0])
    expect_status(case, s.origin, 8, 0, [u | f | t, t, t, t])
    expect_marks(case, s.origin, [1, 2, 3, 4, 7], 9)
    expect_events(case, s.origin, 1, OVERRUN, [201, 325, arrival(1), launch(2) - 3])
    expect_events(case, s.origin, 3, OVERRUN, [arrival(0), send(0) + 1])
    expect_events(case, s.origin, 0, OVERRUN, [send(1) + 1])
    expect_events(case, s.origin, 2, UNDERRUN, [arrival(2)])
    expect_events(case, s.origin, 3, CONTROL_OVERFLOW, [send(1), 2008])
    expect_events(case, s.origin, 1, CONTROL_OVERFLOW, [send(2)])
    expect_events(case, s.origin, 0, CONTROL_OVERFLOW, [send(7)])
    expect_packets(case, s.origin, [(launch(0) + 1, 0, "applied"), (launch(2) - 1, 0, "applied"),
                                    (launch(2) + 3, 2, "applied"), (launch(6) + 1, 1, "applied")])
    return case


def reset_after_clear(case):
    """Resets while a clear's mark waits for its launch and while the marked word is in the partition, and a clear
    sent during a reset."""
    s = case.stimulus

    # Reset after a clear and before the next launch
    s.reset()
    end = 301
    extra_samples(case, 2, [97, 99])
    s.packet_ending(1, clear_packet(), 201)
    steady_source(case, end, {})
    s.finish(end)
    expect_packets(case, s.origin, [(201, 1, "applied")])

    # Flags before status 0 stay until the clear that marks status 1, whatever the run before the reset held
    s.reset()
    end = arrival(2)
    for b in range(BEAMS):
        extra_samples(case, b, [97, 99])
    s.packet_ending(3, clear_packet(), 601)
    extra_samples(case, 2, [1197, 1199])
    s.packet_ending(0, clear_packet(), 1001)
    steady_source(case, end, {})
    s.finish(end)
    expect_status(case, s.origin, 0, 0, OVERRUN)
    expect_status(case, s.origin, 1, 0, OVERRUN)
    expect_marks(case, s.origin, [1, 2], 3)

    # Reset while the marked status 2 is in the partition, with a clear sent during the reset and release
    s.reset()
    for b in range(BEAMS):
        s.put(-6, b, control(0xC00))
        s.put(-4, b, control(0x3FF))
        s.put(-3, b, control(0xC00))
        s.put(-1, b, control(0x3FF))
    length = status_egress(1) + 10
    for b in range(BEAMS):
        extra_samples(case, b, [101 + 2 * b, 103 + 2 * b])
    steady_source(case, length, {})
    s.finish(length)
    expect_status(case, s.origin, 0, 0, OVERRUN)
    expect_status(case, s.origin, 1, 0, OVERRUN)
    expect_marks(case, s.origin, [], 2)


def clear_presented(case, beam, presented):
    """A clear whose check word is presented in cycle `presented`, its header two cycles earlier."""
    s = case.stimulus
    s.put(presented - 2, beam, control(clear_packet()[0]))
    s.put(presented, beam, control(clear_packet()[1]))

    # A control word in an even cycle takes a sample's place, so that sample goes one cycle earlier
    if presented % 2 == 0:
        extra_samples(case, beam, [presented - 3, presented - 1])


def expect_port_rule(case, origin, presented):
    """The clear whose check word is presented in cycle `presented` completes in `presented` + 6 (odd) or + 7 (even),
    and marks the first egress status word at or after `presented` + 15."""
    def check(expected, detail):
        epoch = next(e for e in detail.epochs if e.start_tick == origin)
        completes = presented + (6 if presented % 2 else 7)
        if completes not in epoch.clears:
            raise AssertionError(f"no clear in cycle {completes}, clears {epoch.clears}")
        marked = next(status for status in epoch.status if status["launch"] > completes)
        rule = next(status for status in epoch.status if status["egress"] >= presented + 15)
        if not marked["marked"] or marked is not rule:
            raise AssertionError(f"check word in cycle {presented}: marked word at egress {marked['egress']}, "
                                 f"rule gives {rule['egress']}")
        start = min((f for f in epoch.frame_starts if f > presented), default=0)
        return (f"check word in cycle F{presented - start:+d}, clear in cycle F{completes - start:+d}, marked word at "
                f"egress in cycle F{rule['egress'] - start:+d}")
    case.checks.append(check)


def port_rule(case):
    """The clear's check word presented in each cycle from F - 8 to F - 3, one frame each, with an underrun on
    another beam that the marked word reports and clears."""
    s = case.stimulus
    s.reset()
    length = status_egress(8) + 10
    gaps = {b: set() for b in range(BEAMS)}

    # (offset of the check word from F, frame, beam of the clear, beam of the underrun, underrun cycle from F)
    # The three early check words mark the frame's own word, which shows their underruns and the next does not.
    # The three late ones mark the next frame's word. An underrun before the frame start then shows in both
    # words, and one raised after the previous mark was sent shows in the marked word only.
    # Underruns leave no sample standing in the buffer, which the samples moved for a clear rely on.
    sweep = [(-8, 1, 2, 0, -300), (-7, 2, 3, 1, -300), (-6, 3, 0, 2, -300),
             (-5, 4, 1, 3, -300), (-4, 5, 2, 0, 100), (-3, 6, 3, 1, 100)]
    for offset, frame, clear_beam, beam, event in sweep:
        start = frame_start(frame)
        clear_presented(case, clear_beam, start + offset)
        gaps[beam].add(start + event - 3)
        expect_events(case, s.origin, beam, UNDERRUN, [start + event])
        expect_port_rule(case, s.origin, start + offset)
    steady_source(case, length, gaps)
    s.finish(length)

    u = UNDERRUN
    words = [[0, 0, 0, 0], [u, 0, 0, 0], [0, u, 0, 0], [0, 0, u, 0], [0, 0, 0, u], [0, 0, 0, u], [u, 0, 0, 0],
             [0, u, 0, 0], [0, 0, 0, 0]]
    for frame, flags in enumerate(words):
        expect_status(case, s.origin, frame, 0, flags)
    expect_marks(case, s.origin, [1, 2, 3, 5, 6, 7], 9)


def clears_in_flight(case):
    """A persistent overrun across two clears, the second of which completes in F + 6 while the word that the
    first marked is on its way, with events in F + 6 and F + 7 and one a frame later."""
    # At 8 multipliers an underrun or overrun falls only in a sample slot and a control overflow only in a control
    # slot, because the buffer is never full at the start of a control slot nor the queue at the start of a sample
    # slot. So F + 6 can see only the first two and F + 7 only the third.
    s = case.stimulus
    s.reset()
    length = status_egress(3) + 10

    # Beam 2 overruns in every sample slot from cycle 153 on
    extra_samples(case, 2, range(149, length - 1, 2))
    s.packet_ending(3, routing_packet(0, 1, 4, 4, 4, corrupt=0x10), 61)

    # The first clear marks status 1. Beam 1 then sends four clears on consecutive cycles, the first of which
    # completes in F + 6 of frame 1 and the next two before launch 2, so that together they mark status 2. Its
    # queue drops the last check word in F + 7, and the burst leaves it without samples, so it underruns in F + 6.
    # Clears as the burst's words raise no switch flag, which lets status 2 confirm the clear.
    start = frame_start(1)
    s.packet_ending(0, clear_packet(), start - 200)
    for i, word in enumerate(clear_packet() * 4):
        s.put(start - 2 + i, 1, control(word))

    # beam 0 overruns in F + 6, and beam 3 a frame later
    extra_samples(case, 0, [start + 2, start + 4])
    extra_samples(case, 3, [start + 296, start + 298])
    steady_source(case, length, {})
    s.finish(length)

    u, o, f, b = UNDERRUN, OVERRUN, CONTROL_OVERFLOW, BAD_PACKET
    expect_status(case, s.origin, 0, 0, [b, b, o | b, b])
    expect_status(case, s.origin, 1, 0, [o, u, o, 0])
    expect_status(case, s.origin, 2, 0, [0, u | f, o, o])
    expect_status(case, s.origin, 3, 0, [0, 0, o, 0])
    expect_marks(case, s.origin, [1, 2], 4)
    expect_events(case, s.origin, 1, UNDERRUN, [start + 6])
    expect_events(case, s.origin, 1, CONTROL_OVERFLOW, [start + 7])
    expect_events(case, s.origin, 0, OVERRUN, [start + 6])
    expect_events(case, s.origin, 2, OVERRUN, [start + 6, start + 8, frame_start(2) + 6, frame_start(2) + 8])
    expect_events(case, s.origin, 3, OVERRUN, [start + 300])
    expect_packets(case, s.origin, [(61, 3, "bad packet"), (start - 200, 0, "applied"), (start + 6, 1, "applied"),
                                    (start + 10, 1, "applied"), (start + 14, 1, "applied")])


def resets_near_mark(case):
    """Resets in cycles from t + 1 to F + 6 of a clear that completes in cycle t = F - 2, each followed by an
    overrun that statuses 0 and 1 of the next run must show."""
    s = case.stimulus
    start = frame_start(2)
    ends = [start - 1, start + 1, start + 3, start + 6, None]
    for k, end in enumerate(ends):
        s.reset()
        length = end if end is not None else status_egress(1) + 10
        beam = k % BEAMS
        extra_samples(case, beam, [97, 99])
        if end is not None:
            s.packet_ending((beam + 1) % BEAMS, clear_packet(), start - 2)
            expect_packets(case, s.origin, [(start - 2, (beam + 1) % BEAMS, "applied")])
        steady_source(case, length, {})
        s.finish(length)
        flags = [OVERRUN if b == beam else 0 for b in range(BEAMS)]
        expect_status(case, s.origin, 0, 0, flags)
        expect_status(case, s.origin, 1, 0, flags)


SCENARIOS = [workload, straight, groups, fullscale, packets, commit, phases, reset, pulse, clear, flags]


def restarted(model, lines, assertions):
    """Expected words with a fresh model run from each reset assertion on."""
    expected = list(model.run(lines, MULTIPLIERS))
    whole = list(expected)
    for start in assertions[1:]:
        again = model.run(lines[start:], MULTIPLIERS)
        for i in range(2, len(again)):
            expected[start + i] = int(again[i])
        differ = sum(1 for i in range(start + 2, len(lines)) if int(whole[i]) != int(expected[i]))
        if differ:
            raise AssertionError(f"model run through the reset at line {start} differs from a restarted one "
                                 f"in {differ} cycles")
    return expected


def pulsed(model, lines, pulses):
    """Expected words with a fresh model run from each reset pulse, whose own line keeps the word before it."""
    detail = model.run_detailed(lines, MULTIPLIERS)
    expected = [int(word) for word in detail.expected]
    epochs = list(detail.epochs)

    # The model knows held resets only, so each run starts behind a held reset of its own
    lead = [0] + [1 << 56] * RELEASE_LAG
    for line in pulses:
        again = model.run_detailed(lead + lines[line:], MULTIPLIERS)
        for i in range(1, len(lines) - line):
            expected[line + i] = int(again.expected[len(lead) + i])
        if expected[line + 1] != 0:
            raise AssertionError(f"egress not idle in the cycle after the pulse at line {line}")
        for epoch in again.epochs:
            epoch.start_tick += line - len(lead)
        epochs = [e for e in epochs if e.start_tick < line] + again.epochs
    return expected, epochs


def build(scenario, model, directory):
    case = scenario()
    lines = case.stimulus.encode()
    model_lines = case.stimulus.model_lines()
    detail = model.run_detailed(model_lines, MULTIPLIERS, **case.releases)
    assert not case.releases or not (case.stimulus.pulses or case.restart), "a mixed part runs without restarts"
    if case.stimulus.pulses:
        assert not case.restart, "a case restarts its model at held resets or at pulses, not both"
        expected, detail.epochs = pulsed(model, model_lines, case.stimulus.pulses)
    elif case.restart:
        expected = restarted(model, model_lines, case.stimulus.assertions)
    else:
        expected = [int(word) for word in detail.expected]
    for check in case.checks:
        print(f"  {case.name}: {check(expected, detail)}")
    info = {
        "generated": "by tests/gen_cases.py with model/channelizer.py; do not edit",
        "case": case.name,
        "description": case.description,
        "multipliers": MULTIPLIERS,
        "seed": case.seed,
        "cycles": len(lines),
        "releases": " ".join(str(origin - RELEASE_LAG) for origin in case.stimulus.origins),
    }
    if case.stimulus.pulses:
        info["pulses"] = " ".join(str(line) for line in case.stimulus.pulses)
    info.update(case.releases)
    info.update(case.info)
    model.write_case(str(directory / case.name), lines, expected, info)
    print(f"wrote {directory / case.name}: {len(lines)} cycles")


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--model", default=str(ROOT / "model" / "channelizer.py"), help="reference model")
    parser.add_argument("--out", default=str(CASES), help="case folder")
    args = parser.parse_args()

    model = load_module(args.model, "channelizer_model")
    directory = pathlib.Path(args.out)
    names = {scenario.__name__: scenario for scenario in SCENARIOS}
    unknown = [name for name in args.names if name not in names]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    chosen = [names[name] for name in args.names] if args.names else SCENARIOS
    for scenario in chosen:
        build(scenario, model, directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
