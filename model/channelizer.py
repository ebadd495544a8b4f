#!/usr/bin/env python3
# Channelizer cycle model

import bisect
import os
import sys
from collections import deque
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import elt  # noqa: E402

BEAMS = 4
BLOCK = 32
FRAME_BLOCKS = 8
FRAME = BLOCK * FRAME_BLOCKS
READ_OFFSET = 5 * BLOCK
EGRESS_OFFSET = 12 * BLOCK
RELEASE_DELAY = 3
QUEUE_DEPTH = 4

FLAG_BAD_PACKET = 1 << 6
FLAG_TRUNCATED = 1 << 7
FLAG_COMMIT_PENDING = 1 << 8
FLAG_UNDERRUN = 1 << 9
FLAG_OVERRUN = 1 << 10
FLAG_CONTROL_OVERFLOW = 1 << 11

OPCODE_WORDS = {1: 3, 2: 4, 3: 2, 4: 2}

# Releases of either level; a release 1.2 level ignores the clear mark
RELEASE = "1.2.1"
RELEASES = ("1.2", "1.2.1")


def buffer_depth(multipliers):
    return 2 if multipliers in (4, 8) else 3


def skips_first_slot(multipliers):
    return multipliers in (5, 6, 7)


def sample_slots(multipliers, cycles):
    phase = (np.arange(cycles, dtype=np.int64) * multipliers) % 16
    return phase + multipliers >= 16


def check_multipliers(multipliers):
    if multipliers not in (4, 5, 6, 7, 8):
        raise ValueError(f"MULTIPLIERS must be 4 to 8, got {multipliers}")


# stream words
def beam_word(valid, control, data):
    return (int(valid) & 1) << 13 | (int(control) & 1) << 12 | (int(data) & 0xFFF)


def stimulus_line(rst_n, words):
    line = (int(rst_n) & 1) << 56
    for beam, word in enumerate(words):
        line |= (int(word) & 0x3FFF) << (14 * beam)
    return line


def egress_line(words):
    return stimulus_line(0, words)


def beam_words(line):
    return [(int(line) >> (14 * beam)) & 0x3FFF for beam in range(BEAMS)]


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# switch tables
def reset_tables():
    schedule = [[o for o in range(BEAMS)] for _ in range(BLOCK)]
    routing = [[(0, 31, 0)] + [(31, 0, 0)] * 7 for _ in range(BEAMS)]
    return {"schedule": schedule, "routing": routing}


def copy_tables(tables):
    return {"schedule": [list(entry) for entry in tables["schedule"]],
            "routing": [list(groups) for groups in tables["routing"]]}


def resolve_groups(groups):
    """Group and source sub-band at each position of one output (None where no group covers it)."""
    resolved = []
    for k in range(BLOCK):
        found = (None, None)
        for g, (first, last, source) in enumerate(groups):
            if first <= k <= last:
                src = source + (k - first)
                found = (g, src) if 0 <= src <= 31 else (None, None)
                break
        resolved.append(found)
    return resolved


def switch_map(tables):
    """Per output: bank, source, pass (0 or 1) and odd shift at each position."""
    schedule = tables["schedule"]
    result = []
    for o in range(BEAMS):
        groups = tables["routing"][o]
        resolved = resolve_groups(groups)
        bank = np.array([schedule[k][o] for k in range(BLOCK)], dtype=np.int64)
        source = np.zeros(BLOCK, dtype=np.int64)
        passed = np.zeros(BLOCK, dtype=np.int64)
        odd = np.zeros(BLOCK, dtype=bool)
        for k in range(BLOCK):
            group, src = resolved[k]
            if group is None:
                continue
            if k == 0:
                left = src != 0
            else:
                left = resolved[k - 1][0] != group or bank[k - 1] != bank[k]
            if k == 31:
                right = src != 31
            else:
                right = resolved[k + 1][0] != group or bank[k + 1] != bank[k]
            if left or right:
                continue
            first, _, first_source = groups[group]
            source[k] = src
            passed[k] = 1
            odd[k] = (first - first_source) & 1 == 1
        result.append({"bank": bank, "source": source, "pass": passed, "odd": odd})
    return result


# configuration packets
class PacketParser:
    def __init__(self):
        self.words = None

    def take(self, word):
        """Returns (flags raised on arrival, completed packet words or None)."""
        flags = []
        if word & 0x800:
            if self.words is not None:
                flags.append("truncated")
            self.words = None
            if (word >> 8) & 7 not in OPCODE_WORDS:
                flags.append("bad packet")
                return flags, None
            self.words = [word]
            return flags, None
        if self.words is None:
            return ["truncated"], None
        self.words.append(word)
        if len(self.words) < OPCODE_WORDS[(self.words[0] >> 8) & 7]:
            return flags, None
        packet = self.words
        self.words = None
        return flags, packet


def decode_packet(words):
    """Decoded packet, or None when it is a bad packet."""
    check = 0
    for word in words[:-1]:
        check ^= word & 0x7FF
    if (words[-1] & 0x7FF) != (~check & 0x7FF):
        return None
    header = words[0]
    opcode = (header >> 8) & 7
    if opcode == 1:
        if header & 0xE0 or words[1] & 0x700:
            return None
        banks = [(words[1] >> (2 * o)) & 3 for o in range(BEAMS)]
        if sorted(banks) != list(range(BEAMS)):
            return None
        return ("schedule", header & 0x1F, banks)
    if opcode == 2:
        if header & 0xE0 or words[1] & 0x400 or words[2] & 0x7E0:
            return None
        output = (header >> 3) & 3
        group = header & 7
        return ("routing", output, group, (words[1] >> 5) & 0x1F, words[1] & 0x1F, words[2] & 0x1F)
    if header & 0xFF:
        return None
    return ("commit",) if opcode == 3 else ("clear",)


def packet_words(packet):
    """Control words (12-bit) of a packet, check word included."""
    kind = packet[0]
    if kind == "schedule":
        _, position, banks = packet
        words = [0x800 | 1 << 8 | position, sum(bank << (2 * o) for o, bank in enumerate(banks))]
    elif kind == "routing":
        _, output, group, first, last, source = packet
        words = [0x800 | 2 << 8 | output << 3 | group, first << 5 | last, source]
    elif kind == "commit":
        words = [0x800 | 3 << 8]
    elif kind == "clear":
        words = [0x800 | 4 << 8]
    else:
        raise ValueError(f"unknown packet {packet}")
    check = 0
    for word in words:
        check ^= word & 0x7FF
    return words + [~check & 0x7FF]


# one run from a reset release
@dataclass
class Epoch:
    start_tick: int
    cycles: int
    multipliers: int
    spine: str = RELEASE
    partitions: str = RELEASE
    egress: np.ndarray = None
    slot_cycles: np.ndarray = None
    samples: list = None
    first_read_slot: list = None
    skipped_slot: list = None
    partition_flags: list = None
    partition_counts: list = None
    partition_events: list = None
    upstream_words: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    commits: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    frame_starts: list = field(default_factory=list)
    status: list = field(default_factory=list)
    frame_tables: list = field(default_factory=list)
    subbands: np.ndarray = None
    switched: np.ndarray = None
    outputs: np.ndarray = None

    def tick(self, cycle):
        return self.start_tick + cycle


def simulate_ingress(epoch, words):
    multipliers = epoch.multipliers
    cycles = epoch.cycles
    sample = sample_slots(multipliers, cycles)
    depth = buffer_depth(multipliers)
    valid = (words >> 13) & 1
    control = (words >> 12) & 1
    data = words & 0xFFF
    data = np.where(data & 0x800, data - 0x1000, data)

    buffers = [deque() for _ in range(BEAMS)]
    queues = [deque() for _ in range(BEAMS)]
    first_read = [False] * BEAMS
    skip_pending = [skips_first_slot(multipliers)] * BEAMS
    samples = [[] for _ in range(BEAMS)]
    epoch.first_read_slot = [None] * BEAMS
    epoch.skipped_slot = [None] * BEAMS
    epoch.partition_flags = [{} for _ in range(BEAMS)]
    epoch.partition_counts = [{} for _ in range(BEAMS)]
    epoch.partition_events = [{} for _ in range(BEAMS)]
    slot = 0

    def raise_flag(cycle, beam, bit):
        epoch.partition_flags[beam].setdefault(bit, cycle)
        epoch.partition_counts[beam][bit] = epoch.partition_counts[beam].get(bit, 0) + 1
        epoch.partition_events[beam].setdefault(bit, []).append(cycle)

    for c in range(cycles):
        for b in range(BEAMS):
            buffer = buffers[b]
            queue = queues[b]
            held = len(buffer)
            queued = len(queue)

            # take a sample or forward a control word
            if sample[c]:
                if skip_pending[b] and held:
                    skip_pending[b] = False
                    epoch.skipped_slot[b] = slot
                    samples[b].append(0)
                elif held:
                    samples[b].append(buffer.popleft())
                    if not first_read[b]:
                        first_read[b] = True
                        epoch.first_read_slot[b] = slot
                else:
                    samples[b].append(0)
                    if first_read[b]:
                        raise_flag(c, b, FLAG_UNDERRUN)
            elif queued:
                epoch.upstream_words.append((c, b, queue.popleft()))

            # write the word held at the pin
            if c < 2 or not valid[c - 2, b]:
                continue
            if control[c - 2, b]:
                if queued >= QUEUE_DEPTH:
                    raise_flag(c, b, FLAG_CONTROL_OVERFLOW)
                else:
                    queue.append(int(words[c - 2, b]) & 0xFFF)
            elif held >= depth:
                raise_flag(c, b, FLAG_OVERRUN)
            else:
                buffer.append(int(data[c - 2, b]))
        if sample[c]:
            slot += 1

    epoch.slot_cycles = np.flatnonzero(sample)
    epoch.samples = [np.array(s, dtype=np.int64) for s in samples]


def next_control_slot(sample, cycle):
    c = cycle + 1
    while c < len(sample) and sample[c]:
        c += 1
    return c


def simulate_switch_control(epoch):
    slot_cycles = epoch.slot_cycles
    frame_slots = range(READ_OFFSET, len(slot_cycles), FRAME)
    epoch.frame_starts = [int(slot_cycles[s]) for s in frame_slots]
    frame_starts = epoch.frame_starts

    parsers = [PacketParser() for _ in range(BEAMS)]
    shadow = reset_tables()
    active = reset_tables()
    number = 0
    pending = None
    switch_events = []
    arrivals = sorted((c + 3, b, word) for c, b, word in epoch.upstream_words if c + 3 < epoch.cycles)

    def commit_due(cycle):
        nonlocal pending, active, number
        if pending is not None and pending["frame_start"] < cycle:
            active = pending["tables"]
            number += 1
            epoch.commits.append({"complete": pending["complete"], "frame_start": pending["frame_start"],
                                  "number": number % 64, "tables": active})
            pending = None

    index = 0
    while index < len(arrivals):
        cycle = arrivals[index][0]
        commit_due(cycle)
        completed = []
        while index < len(arrivals) and arrivals[index][0] == cycle:
            _, b, word = arrivals[index]
            index += 1
            flags, packet = parsers[b].take(word)
            for flag in flags:
                bit = FLAG_TRUNCATED if flag == "truncated" else FLAG_BAD_PACKET
                switch_events.append((cycle, bit))
                epoch.packets.append({"cycle": cycle, "beam": b, "words": [word], "outcome": flag})
            if packet is not None:
                completed.append((b, packet))

        # table writes first, then commits, each in beam order
        decoded = []
        for b, packet in completed:
            content = decode_packet(packet)
            record = {"cycle": cycle, "beam": b, "words": packet, "packet": content}
            epoch.packets.append(record)
            if content is None:
                record["outcome"] = "bad packet"
                switch_events.append((cycle, FLAG_BAD_PACKET))
            elif pending is not None and content[0] != "clear":
                record["outcome"] = "commit pending"
                switch_events.append((cycle, FLAG_COMMIT_PENDING))
            else:
                record["outcome"] = "applied"
                decoded.append((content, record))
        for content, record in decoded:
            if content[0] == "schedule":
                shadow["schedule"][content[1]] = list(content[2])
            elif content[0] == "routing":
                shadow["routing"][content[1]][content[2]] = content[3:]
        if any(content[0] == "clear" for content, _ in decoded):
            epoch.clears.append(cycle)
        if any(content[0] == "commit" for content, _ in decoded):
            later = [f for f in frame_starts if f > cycle + 1]
            pending = {"complete": cycle, "frame_start": later[0] if later else epoch.cycles,
                       "tables": copy_tables(shadow)}
    commit_due(epoch.cycles)
    if pending is not None:
        epoch.commits.append({"complete": pending["complete"], "frame_start": None, "number": None,
                              "tables": pending["tables"]})

    # tables and status word of each frame
    sample = np.zeros(epoch.cycles, dtype=bool)
    sample[slot_cycles] = True
    previous_launch = -1
    for j, start in enumerate(frame_starts):
        done = [commit for commit in epoch.commits if commit["frame_start"] is not None
                and commit["frame_start"] <= start]
        tables = done[-1]["tables"] if done else reset_tables()
        epoch.frame_tables.append(tables)
        launch = next_control_slot(sample, start)

        # A clear removes the flags of events before its own cycle
        cleared = max((t for t in epoch.clears if t < launch), default=-1)
        flags = 0
        for cycle, bit in switch_events:
            if cleared <= cycle < launch:
                flags |= bit
        word = (len(done) % 64) | flags

        # The first word launched after a clear carries the mark, also for a clear in the previous launch cycle
        marked = epoch.spine != "1.2" and any(previous_launch <= t < launch for t in epoch.clears)
        previous_launch = launch
        send = next_control_slot(sample, launch + 5)
        epoch.status.append({"frame": j, "frame_start": start, "launch": launch, "send": send,
                             "egress": send + 2, "switch_word": word, "marked": marked})


def simulate_datapath(epoch):
    slots = len(epoch.slot_cycles)
    blocks = -(-slots // BLOCK) + 3
    stacked = np.zeros((BEAMS, blocks * BLOCK), dtype=np.int64)
    for b in range(BEAMS):
        stacked[b, :slots] = epoch.samples[b]
    subbands = np.stack([elt.analysis_array(stacked[b]) for b in range(BEAMS)])

    # switch reads per frame
    switched = np.zeros((BEAMS, blocks, BLOCK), dtype=np.int64)
    block_index = np.arange(blocks)
    cache = {}
    for j, tables in enumerate(epoch.frame_tables):
        key = id(tables)
        if key not in cache:
            cache[key] = switch_map(tables)
        maps = cache[key]
        m = block_index[j * FRAME_BLOCKS:(j + 1) * FRAME_BLOCKS]
        for o in range(BEAMS):
            route = maps[o]
            values = subbands[route["bank"][None, :], m[:, None], route["source"][None, :]]
            sign = np.where(route["odd"][None, :] & (m[:, None] % 2 == 1), -1, 1)
            switched[o, m] = values * sign * route["pass"][None, :]

    outputs = np.zeros((BEAMS, slots), dtype=np.int64)
    for o in range(BEAMS):
        y = elt.synthesis_array(switched[o])
        count = min(len(y), slots - EGRESS_OFFSET)
        if count > 0:
            outputs[o, EGRESS_OFFSET:EGRESS_OFFSET + count] = y[:count]
    epoch.subbands = subbands
    epoch.switched = switched
    epoch.outputs = outputs


def simulate_egress(epoch):
    cycles = epoch.cycles
    words = np.zeros((cycles, BEAMS), dtype=np.int64)
    sent = epoch.slot_cycles + 2
    keep = sent < cycles
    words[sent[keep]] = (1 << 13) | (epoch.outputs[:, :keep.sum()].T & 0xFFF)

    # A partition clears its flags at the end of the cycle in which it sends a marked word, so an event in
    # that cycle counts in the next word
    counted_from = -1
    for status in epoch.status:
        if status["send"] >= cycles:
            break
        if status["egress"] < cycles:
            for b in range(BEAMS):
                flags = 0
                for bit, events in epoch.partition_events[b].items():
                    first = bisect.bisect_left(events, counted_from)
                    if first < len(events) and events[first] < status["send"]:
                        flags |= bit
                words[status["egress"], b] = (3 << 12) | status["switch_word"] | flags
        if status["marked"] and epoch.partitions != "1.2":
            counted_from = status["send"]
    epoch.egress = words


def simulate_epoch(words, multipliers, start_tick=0, spine=RELEASE, partitions=RELEASE):
    epoch = Epoch(start_tick=start_tick, cycles=len(words), multipliers=multipliers, spine=spine,
                  partitions=partitions)
    simulate_ingress(epoch, words)
    simulate_switch_control(epoch)
    simulate_datapath(epoch)
    simulate_egress(epoch)
    return epoch


# reset sequence
def reset_epochs(rst_n):
    """(first tick of cycle 0, ticks in the run) for every release of rst_n."""
    rst_n = np.asarray(rst_n, dtype=bool)
    if len(rst_n) and rst_n[0]:
        raise ValueError("the stimulus must begin with rst_n low")
    runs = []
    low = np.flatnonzero(~rst_n)
    for release in np.flatnonzero(rst_n[1:] & ~rst_n[:-1]) + 1:
        later = low[low > release]
        end = int(later[0]) + 1 if len(later) else len(rst_n)
        start = int(release) + RELEASE_DELAY
        if start < end:
            runs.append((start, end - start))
    return runs


FLAG_NAMES = {FLAG_BAD_PACKET: "bad_packet", FLAG_TRUNCATED: "truncated", FLAG_COMMIT_PENDING: "commit_pending",
              FLAG_UNDERRUN: "underrun", FLAG_OVERRUN: "overrun", FLAG_CONTROL_OVERFLOW: "control_overflow"}


@dataclass
class Result:
    expected: np.ndarray
    epochs: list
    multipliers: int

    def summary(self):
        """Events of every run from a reset release, in ticks from the start of simulation."""
        runs = []
        for epoch in self.epochs:
            runs.append({
                "cycle_zero": epoch.start_tick,
                "last_tick": epoch.tick(epoch.cycles - 1),
                "first_sample_slot": epoch.first_read_slot,
                "skipped_slot": epoch.skipped_slot,
                "frame_starts": [epoch.tick(c) for c in epoch.frame_starts],
                "status_egress": [epoch.tick(s["egress"]) for s in epoch.status if s["egress"] < epoch.cycles],
                "commits": [(epoch.tick(c["complete"]),
                             None if c["frame_start"] is None else epoch.tick(c["frame_start"]), c["number"])
                            for c in epoch.commits],
                "packets": [(epoch.tick(p["cycle"]), p["beam"], p["outcome"]) for p in epoch.packets],
                "clears": [epoch.tick(t) for t in epoch.clears],
                "marked_status": [epoch.tick(s["egress"]) for s in epoch.status
                                  if s["marked"] and s["egress"] < epoch.cycles],
                "partition_flags": [{FLAG_NAMES[bit]: epoch.tick(c) for bit, c in flags.items()}
                                    for flags in epoch.partition_flags],
            })
        return runs


def as_lines(stimulus):
    return np.array([int(line) for line in stimulus], dtype=np.int64)


def run_detailed(stimulus, multipliers, spine=RELEASE, partitions=RELEASE):
    check_multipliers(multipliers)
    if spine not in RELEASES or partitions not in RELEASES:
        raise ValueError(f"releases {spine} and {partitions}: each must be one of {', '.join(RELEASES)}")
    lines = as_lines(stimulus)
    rst_n = (lines >> 56) & 1
    words = np.stack([(lines >> (14 * b)) & 0x3FFF for b in range(BEAMS)], axis=1)
    egress = np.zeros((len(lines), BEAMS), dtype=np.int64)
    epochs = []
    for start, cycles in reset_epochs(rst_n):
        epoch = simulate_epoch(words[start:start + cycles], multipliers, start, spine, partitions)
        egress[start:start + cycles] = epoch.egress
        epochs.append(epoch)
    expected = np.zeros(len(lines), dtype=np.int64)
    for b in range(BEAMS):
        expected |= egress[:, b] << (14 * b)
    return Result(expected=expected, epochs=epochs, multipliers=multipliers)


def run(stimulus, multipliers, spine=RELEASE, partitions=RELEASE):
    return run_detailed(stimulus, multipliers, spine, partitions).expected


# stimulus construction
class StimulusBuilder:
    """Per-tick rst_n and ingress words. Ticks count from the start of simulation."""

    def __init__(self, ticks, reset_ticks=4):
        self.rst_n = np.ones(ticks, dtype=np.int64)
        self.rst_n[:reset_ticks] = 0
        self.words = np.zeros((ticks, BEAMS), dtype=np.int64)

    def reset(self, tick, length):
        self.rst_n[tick:tick + length] = 0

    def cycle_zero(self, after=0):
        """Tick of cycle 0 of the first release at or after tick 'after'."""
        for start, _ in reset_epochs(self.rst_n):
            if start >= after:
                return start
        raise ValueError("no reset release")

    def samples(self, beam, values, multipliers, start, phase=0):
        """Samples at the slot rate from tick 'start', on the source's own phase; returns their ticks."""
        ticks = []
        accumulator = phase
        tick = start
        for value in values:
            while (accumulator % 16) + multipliers < 16:
                accumulator += multipliers
                tick += 1
            accumulator += multipliers
            if tick >= len(self.words):
                break
            self.words[tick, beam] = beam_word(1, 0, value)
            ticks.append(tick)
            tick += 1
        return ticks

    def control(self, beam, tick, words, spacing=2):
        """Control words from tick 'tick' on, each in the next tick free of samples at least 'spacing' apart."""
        ticks = []
        for word in words:
            while self.words[tick, beam] >> 13 & 1:
                tick += 1
            self.words[tick, beam] = beam_word(1, 1, word)
            ticks.append(tick)
            tick += spacing
        return ticks

    def lines(self):
        return [stimulus_line(self.rst_n[t], self.words[t]) for t in range(len(self.rst_n))]


# vector files
def write_case(directory, stimulus, expected, info):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        handle.writelines(f"{int(line):015x}\n" for line in stimulus)
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.writelines(f"{int(line):014x}\n" for line in expected)
    with open(os.path.join(directory, "info.txt"), "w") as handle:
        for key, value in info.items():
            handle.write(f"{key}={value}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main(argv):
    if len(argv) == 2 and argv[0] == "check-case":
        directory = argv[1]
        info = dict(line.strip().split("=", 1) for line in open(os.path.join(directory, "info.txt")) if "=" in line)
        stimulus = read_hex(os.path.join(directory, "stimulus.hex"))
        expected = read_hex(os.path.join(directory, "expected.hex"))
        result = run(stimulus, int(info["multipliers"]), info.get("spine", RELEASE), info.get("partitions", RELEASE))
        if len(expected) != len(result):
            print(f"{directory}: {len(expected)} expected lines for {len(result)} stimulus lines")
            return 1
        ticks = np.flatnonzero(np.array(expected, dtype=np.int64) != result)
        for tick in ticks[:10]:
            print(f"tick {tick}: file {expected[tick]:014x}, model {int(result[tick]):014x}")
        print(f"{directory}: {len(stimulus)} cycles, {len(ticks)} mismatches")
        return 1 if len(ticks) else 0
    print("usage: channelizer.py check-case DIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
