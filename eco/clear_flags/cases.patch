diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 8ceaad0..f9b3eff 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -35,6 +35,7 @@ CONTROL_OVERFLOW = 1 << 11
 def load_module(path, name):
     spec = importlib.util.spec_from_file_location(name, path)
     module = importlib.util.module_from_spec(spec)
+    sys.modules[name] = module
     sys.path.insert(0, str(pathlib.Path(path).parent))
     spec.loader.exec_module(module)
     return module
@@ -302,6 +303,7 @@ class Case:
         self.info = {}
         self.checks = []
         self.restart = False
+        self.releases = {}
 
     def noise_in_reset(self):
         """Random samples and control words in the reset cycles and the three release cycles."""
@@ -1093,7 +1095,7 @@ def table_rounds(case):
 def clear():
     case = Case("clear", "status-clear packets: every switch flag cleared, events in the clear's own cycle on other "
                          "beams, clears beside a status launch and a pending commit, clears together, malformed and "
-                         "truncated clears, a reset in mid-clear, partition flags kept", 20)
+                         "truncated clears, a reset in mid-clear, partition flags reported once after a clear", 20)
     clear_flags(case)
     same_cycle_events(case)
     clears_and_commits(case)
@@ -1336,7 +1338,7 @@ def clear_and_reset(case):
 
 
 def partition_flags(case):
-    """Underrun, overrun and control overflow kept across a clear sent on the overflowed beam."""
+    """Underrun, overrun and control overflow reported once after clears sent on the overflowed beam."""
     s = case.stimulus
     s.reset()
     length = status_egress(1) + 10
@@ -1360,13 +1362,410 @@ def partition_flags(case):
 
     switch = BAD_PACKET | TRUNCATED
     expect_status(case, s.origin, 0, 0, [UNDERRUN | switch, OVERRUN | switch, CONTROL_OVERFLOW | switch, switch])
-    expect_status(case, s.origin, 1, 0, [UNDERRUN, OVERRUN, CONTROL_OVERFLOW, 0])
+    # Status 0 carries the mark of the first clears, so only beam 0's underruns, which go on, show again
+    expect_status(case, s.origin, 1, 0, [UNDERRUN, 0, 0, 0])
     expect_packets(case, s.origin, [(17, 2, "applied"), (21, 2, "truncated"), (23, 2, "truncated"),
                                     (599, 2, "truncated"), (601, 2, "applied")])
     expect_outcomes(case, s.origin, {"applied": 4, "bad packet": 1, "truncated": 3})
 
 
-SCENARIOS = [workload, straight, groups, fullscale, packets, commit, phases, reset, pulse, clear]
+
+def flags():
+    case = Case("flags", "partition flags cleared by the marked status word: clears beside a status launch and while "
+                         "a word is on its way, events before a clear, in the marked word's arrival and send cycles, "
+                         "a clear whose own words overflow the queue, clears in consecutive frames, sub-band samples "
+                         "with bit 12 set, a clear before a reset and during one, every flag on every beam", 21)
+    marked_words(case)
+    reset_after_clear(case)
+    port_rule(case)
+    clears_in_flight(case)
+    resets_near_mark(case)
+    return case
+
+
+# partition flag timing
+def arrival(frame):
+    return launch(frame) + STATUS_HOP
+
+
+def send(frame):
+    return next_control(arrival(frame))
+
+
+def steady_source(case, length, gaps):
+    """Samples in every even cycle that is still free, except the cycles listed per beam."""
+    s = case.stimulus
+    for b in range(BEAMS):
+        for c in range(0, length - 1, 2):
+            if c not in gaps.get(b, ()) and s.free(c, b):
+                s.put(c, b, sample(case.rng.normal(0, 600)))
+
+
+def extra_samples(case, beam, cycles):
+    for c in cycles:
+        case.stimulus.put(c, beam, sample(case.rng.normal(0, 600)))
+
+
+def control_burst(case, beam, drop, words):
+    """Seven control words on consecutive cycles, of which the last is dropped in cycle `drop`."""
+    for i, word in enumerate(words):
+        case.stimulus.put(drop - 8 + i, beam, control(word))
+
+
+def expect_marks(case, origin, marked, frames):
+    """Frames whose status word the model marks, out of the first `frames`."""
+    def check(expected, detail):
+        epoch = next(e for e in detail.epochs if e.start_tick == origin)
+        found = [j for j, status in enumerate(epoch.status[:frames]) if status["marked"]]
+        if found != marked:
+            raise AssertionError(f"marked status words {found}, intended {marked}")
+        return f"marked status words {found}"
+    case.checks.append(check)
+
+
+def expect_events(case, origin, beam, bit, cycles):
+    """Cycles in which the model raises a partition flag, for events that a scenario places exactly."""
+    def check(expected, detail):
+        epoch = next(e for e in detail.epochs if e.start_tick == origin)
+        raised = epoch.partition_events[beam].get(bit, [])
+        missing = [c for c in cycles if c not in raised]
+        if missing:
+            raise AssertionError(f"beam {beam}: flag {bit:03x} not raised in cycles {missing}")
+        return f"beam {beam}: flag {bit:03x} raised in cycles {cycles}"
+    case.checks.append(check)
+
+
+def expect_sample_bit(case, origin, first, last):
+    """Negative downstream samples with bit 12 set reach every partition between cycles `first` and `last`."""
+    def check(expected, detail):
+        epoch = next(e for e in detail.epochs if e.start_tick == origin)
+        counts = []
+        for o in range(BEAMS):
+            count = 0
+            for slot in range(slot_of(first - STATUS_HOP), slot_of(last - STATUS_HOP) + 1):
+                block, k = divmod(slot, BLOCK_SLOTS)
+                block -= READ_LAG_BLOCKS
+                value = epoch.switched[o, block, k] if block >= 0 else 0
+                if first < cycle_of(slot) + STATUS_HOP < last and value < 0 and value & 0x1000:
+                    count += 1
+            if count == 0:
+                raise AssertionError(f"beam {o}: no negative downstream sample with bit 12 set in cycles {first} to "
+                                     f"{last}")
+            counts.append(count)
+        return f"negative downstream samples with bit 12 set in cycles {first} to {last}: {counts}"
+    case.checks.append(check)
+
+
+def marked_words(case):
+    """Eight frames of clears and flag events on every beam, placed against the status words' cycles."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(8) + 10
+    gaps = {b: set() for b in range(BEAMS)}
+    filler = [0x0F0] * 7
+
+    # Sources send in even cycles, so a slot takes each sample in the next cycle and the buffer is empty at every
+    # write. Two extra samples in odd cycles raise an overrun in the cycle of the second, and one is enough once
+    # a sample stays in the buffer after an overrun. A missing sample raises an underrun one cycle after its
+    # write cycle, or two missing ones when a sample stays in the buffer.
+
+    # Frame 0: every kind of flag, and a clear in the cycle after launch 0
+    gaps[0] |= {100, 102}
+    extra_samples(case, 1, [197, 199])
+    control_burst(case, 2, 250, filler)
+    gaps[3].add(150)
+    extra_samples(case, 3, [323, 325])
+    s.packet_ending(0, clear_packet(), launch(0) + 1)
+    extra_samples(case, 1, [323])
+
+    # Frame 1: events after status 0 is sent, in the marked word's arrival and send cycles, and one cycle later
+    extra_samples(case, 3, [send(0) - 1])
+    extra_samples(case, 2, [597, 599])
+    extra_samples(case, 1, [arrival(1) - 2])
+    control_burst(case, 3, send(1), filler)
+    extra_samples(case, 0, [send(1) - 3, send(1) - 1])
+
+    # Frame 2: a clear in the cycle before launch 2 and one while status 2 is on its way
+    extra_samples(case, 1, [launch(2) - 5])
+    s.packet_ending(0, clear_packet(), launch(2) - 1)
+    gaps[2] |= {arrival(2) - 3, arrival(2) - 5}
+    s.packet_ending(2, clear_packet(), launch(2) + 3)
+    control_burst(case, 1, send(2), filler)
+
+    # Frame 3: three clears whose words fill beam 3's queue, which drops the header of a fourth
+    control_burst(case, 3, 2008, [0xC00, 0x3FF] * 3 + [0xC00])
+
+    # Frames 4 and 5: flags with no clear, kept over two status words while samples with bit 12 set pass
+    gaps[0] |= {2500, 2502}
+    extra_samples(case, 2, [2597, 2599])
+    gaps[1].add(3000)
+    expect_sample_bit(case, s.origin, send(5), send(6))
+    s.packet_ending(1, clear_packet(), launch(6) + 1)
+
+    # Frame 7: a control overflow in the send cycle of the marked word
+    # At 8 multipliers underruns and overruns fall in sample slots only, so the send cycle, a control slot, can
+    # only see a control overflow.
+    control_burst(case, 0, send(7), filler)
+    steady_source(case, length, gaps)
+    s.finish(length)
+
+    # Each marked word reports the flags raised since the previous marked word was sent, an event in that send
+    # cycle included, and the switch's truncations from the fillers show until the next clear
+    u, o, f, t = UNDERRUN, OVERRUN, CONTROL_OVERFLOW, TRUNCATED
+    expect_status(case, s.origin, 0, 0, [u | t, o | t, u | f | t, u | o | t])
+    expect_status(case, s.origin, 1, 0, [u, o, u | o | f, u | o])
+    expect_status(case, s.origin, 2, 0, [o, u | o, u, u | f])
+    expect_status(case, s.origin, 3, 0, [t, u | f | t, t, t])
+    expect_status(case, s.origin, 4, 0, [0, 0, 0, u | f])
+    expect_status(case, s.origin, 5, 0, [u, 0, o, 0])
+    expect_status(case, s.origin, 6, 0, [u, u, o, 0])
+    expect_status(case, s.origin, 7, 0, [u, u, o, 0])
+    expect_status(case, s.origin, 8, 0, [u | f | t, t, t, t])
+    expect_marks(case, s.origin, [1, 2, 3, 4, 7], 9)
+    expect_events(case, s.origin, 1, OVERRUN, [201, 325, arrival(1), launch(2) - 3])
+    expect_events(case, s.origin, 3, OVERRUN, [arrival(0), send(0) + 1])
+    expect_events(case, s.origin, 0, OVERRUN, [send(1) + 1])
+    expect_events(case, s.origin, 2, UNDERRUN, [arrival(2)])
+    expect_events(case, s.origin, 3, CONTROL_OVERFLOW, [send(1), 2008])
+    expect_events(case, s.origin, 1, CONTROL_OVERFLOW, [send(2)])
+    expect_events(case, s.origin, 0, CONTROL_OVERFLOW, [send(7)])
+    expect_packets(case, s.origin, [(launch(0) + 1, 0, "applied"), (launch(2) - 1, 0, "applied"),
+                                    (launch(2) + 3, 2, "applied"), (launch(6) + 1, 1, "applied")])
+    return case
+
+
+def reset_after_clear(case):
+    """Resets while a clear's mark waits for its launch and while the marked word is in the partition, and a clear
+    sent during a reset."""
+    s = case.stimulus
+
+    # Reset after a clear and before the next launch
+    s.reset()
+    end = 301
+    extra_samples(case, 2, [97, 99])
+    s.packet_ending(1, clear_packet(), 201)
+    steady_source(case, end, {})
+    s.finish(end)
+    expect_packets(case, s.origin, [(201, 1, "applied")])
+
+    # Flags before status 0 stay until the clear that marks status 1, whatever the run before the reset held
+    s.reset()
+    end = arrival(2)
+    for b in range(BEAMS):
+        extra_samples(case, b, [97, 99])
+    s.packet_ending(3, clear_packet(), 601)
+    extra_samples(case, 2, [1197, 1199])
+    s.packet_ending(0, clear_packet(), 1001)
+    steady_source(case, end, {})
+    s.finish(end)
+    expect_status(case, s.origin, 0, 0, OVERRUN)
+    expect_status(case, s.origin, 1, 0, OVERRUN)
+    expect_marks(case, s.origin, [1, 2], 3)
+
+    # Reset while the marked status 2 is in the partition, with a clear sent during the reset and release
+    s.reset()
+    for b in range(BEAMS):
+        s.put(-6, b, control(0xC00))
+        s.put(-4, b, control(0x3FF))
+        s.put(-3, b, control(0xC00))
+        s.put(-1, b, control(0x3FF))
+    length = status_egress(1) + 10
+    for b in range(BEAMS):
+        extra_samples(case, b, [101 + 2 * b, 103 + 2 * b])
+    steady_source(case, length, {})
+    s.finish(length)
+    expect_status(case, s.origin, 0, 0, OVERRUN)
+    expect_status(case, s.origin, 1, 0, OVERRUN)
+    expect_marks(case, s.origin, [], 2)
+
+
+def clear_presented(case, beam, presented):
+    """A clear whose check word is presented in cycle `presented`, its header two cycles earlier."""
+    s = case.stimulus
+    s.put(presented - 2, beam, control(clear_packet()[0]))
+    s.put(presented, beam, control(clear_packet()[1]))
+
+    # A control word in an even cycle takes a sample's place, so that sample goes one cycle earlier
+    if presented % 2 == 0:
+        extra_samples(case, beam, [presented - 3, presented - 1])
+
+
+def expect_port_rule(case, origin, presented):
+    """The clear whose check word is presented in cycle `presented` completes in `presented` + 6 (odd) or + 7 (even),
+    and marks the first egress status word at or after `presented` + 15."""
+    def check(expected, detail):
+        epoch = next(e for e in detail.epochs if e.start_tick == origin)
+        completes = presented + (6 if presented % 2 else 7)
+        if completes not in epoch.clears:
+            raise AssertionError(f"no clear in cycle {completes}, clears {epoch.clears}")
+        marked = next(status for status in epoch.status if status["launch"] > completes)
+        rule = next(status for status in epoch.status if status["egress"] >= presented + 15)
+        if not marked["marked"] or marked is not rule:
+            raise AssertionError(f"check word in cycle {presented}: marked word at egress {marked['egress']}, "
+                                 f"rule gives {rule['egress']}")
+        start = min((f for f in epoch.frame_starts if f > presented), default=0)
+        return (f"check word in cycle F{presented - start:+d}, clear in cycle F{completes - start:+d}, marked word at "
+                f"egress in cycle F{rule['egress'] - start:+d}")
+    case.checks.append(check)
+
+
+def port_rule(case):
+    """The clear's check word presented in each cycle from F - 8 to F - 3, one frame each, with an underrun on
+    another beam that the marked word reports and clears."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(8) + 10
+    gaps = {b: set() for b in range(BEAMS)}
+
+    # (offset of the check word from F, frame, beam of the clear, beam of the underrun, underrun cycle from F)
+    # The three early check words mark the frame's own word, which shows their underruns and the next does not.
+    # The three late ones mark the next frame's word. An underrun before the frame start then shows in both
+    # words, and one raised after the previous mark was sent shows in the marked word only.
+    # Underruns leave no sample standing in the buffer, which the samples moved for a clear rely on.
+    sweep = [(-8, 1, 2, 0, -300), (-7, 2, 3, 1, -300), (-6, 3, 0, 2, -300),
+             (-5, 4, 1, 3, -300), (-4, 5, 2, 0, 100), (-3, 6, 3, 1, 100)]
+    for offset, frame, clear_beam, beam, event in sweep:
+        start = frame_start(frame)
+        clear_presented(case, clear_beam, start + offset)
+        gaps[beam].add(start + event - 3)
+        expect_events(case, s.origin, beam, UNDERRUN, [start + event])
+        expect_port_rule(case, s.origin, start + offset)
+    steady_source(case, length, gaps)
+    s.finish(length)
+
+    u = UNDERRUN
+    words = [[0, 0, 0, 0], [u, 0, 0, 0], [0, u, 0, 0], [0, 0, u, 0], [0, 0, 0, u], [0, 0, 0, u], [u, 0, 0, 0],
+             [0, u, 0, 0], [0, 0, 0, 0]]
+    for frame, flags in enumerate(words):
+        expect_status(case, s.origin, frame, 0, flags)
+    expect_marks(case, s.origin, [1, 2, 3, 5, 6, 7], 9)
+
+
+def clears_in_flight(case):
+    """A persistent overrun across two clears, the second of which completes in F + 6 while the word that the
+    first marked is on its way, with events in F + 6 and F + 7 and one a frame later."""
+    # At 8 multipliers an underrun or overrun falls only in a sample slot and a control overflow only in a control
+    # slot, because the buffer is never full at the start of a control slot nor the queue at the start of a sample
+    # slot. So F + 6 can see only the first two and F + 7 only the third.
+    s = case.stimulus
+    s.reset()
+    length = status_egress(3) + 10
+
+    # Beam 2 overruns in every sample slot from cycle 153 on
+    extra_samples(case, 2, range(149, length - 1, 2))
+    s.packet_ending(3, routing_packet(0, 1, 4, 4, 4, corrupt=0x10), 61)
+
+    # The first clear marks status 1. Beam 1 then sends four clears on consecutive cycles, the first of which
+    # completes in F + 6 of frame 1 and the next two before launch 2, so that together they mark status 2. Its
+    # queue drops the last check word in F + 7, and the burst leaves it without samples, so it underruns in F + 6.
+    # Clears as the burst's words raise no switch flag, which lets status 2 confirm the clear.
+    start = frame_start(1)
+    s.packet_ending(0, clear_packet(), start - 200)
+    for i, word in enumerate(clear_packet() * 4):
+        s.put(start - 2 + i, 1, control(word))
+
+    # beam 0 overruns in F + 6, and beam 3 a frame later
+    extra_samples(case, 0, [start + 2, start + 4])
+    extra_samples(case, 3, [start + 296, start + 298])
+    steady_source(case, length, {})
+    s.finish(length)
+
+    u, o, f, b = UNDERRUN, OVERRUN, CONTROL_OVERFLOW, BAD_PACKET
+    expect_status(case, s.origin, 0, 0, [b, b, o | b, b])
+    expect_status(case, s.origin, 1, 0, [o, u, o, 0])
+    expect_status(case, s.origin, 2, 0, [0, u | f, o, o])
+    expect_status(case, s.origin, 3, 0, [0, 0, o, 0])
+    expect_marks(case, s.origin, [1, 2], 4)
+    expect_events(case, s.origin, 1, UNDERRUN, [start + 6])
+    expect_events(case, s.origin, 1, CONTROL_OVERFLOW, [start + 7])
+    expect_events(case, s.origin, 0, OVERRUN, [start + 6])
+    expect_events(case, s.origin, 2, OVERRUN, [start + 6, start + 8, frame_start(2) + 6, frame_start(2) + 8])
+    expect_events(case, s.origin, 3, OVERRUN, [start + 300])
+    expect_packets(case, s.origin, [(61, 3, "bad packet"), (start - 200, 0, "applied"), (start + 6, 1, "applied"),
+                                    (start + 10, 1, "applied"), (start + 14, 1, "applied")])
+
+
+def resets_near_mark(case):
+    """Resets in cycles from t + 1 to F + 6 of a clear that completes in cycle t = F - 2, each followed by an
+    overrun that statuses 0 and 1 of the next run must show."""
+    s = case.stimulus
+    start = frame_start(2)
+    ends = [start - 1, start + 1, start + 3, start + 6, None]
+    for k, end in enumerate(ends):
+        s.reset()
+        length = end if end is not None else status_egress(1) + 10
+        beam = k % BEAMS
+        extra_samples(case, beam, [97, 99])
+        if end is not None:
+            s.packet_ending((beam + 1) % BEAMS, clear_packet(), start - 2)
+            expect_packets(case, s.origin, [(start - 2, (beam + 1) % BEAMS, "applied")])
+        steady_source(case, length, {})
+        s.finish(length)
+        flags = [OVERRUN if b == beam else 0 for b in range(BEAMS)]
+        expect_status(case, s.origin, 0, 0, flags)
+        expect_status(case, s.origin, 1, 0, flags)
+
+
+def mixed_parts(case):
+    """Flags on every beam, clears in consecutive frames and the deliberate underrun of the probe."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(3) + 10
+    gaps = {b: set() for b in range(BEAMS)}
+
+    # every flag before status 0, and beam 3's probe: two samples held back after its first
+    gaps[0] |= {100, 102}
+    extra_samples(case, 1, [197, 199])
+    control_burst(case, 2, 250, [0x0F0] * 7)
+    gaps[3] |= {40, 42}
+
+    # clears marking statuses 1 and 2, and an overrun on beam 3 between them
+    s.packet_ending(0, clear_packet(), launch(0) + 1)
+    s.packet_ending(2, clear_packet(), frame_start(1) + 6)
+    extra_samples(case, 3, [frame_start(1) + 296, frame_start(1) + 298])
+    steady_source(case, length, gaps)
+    s.finish(length)
+
+    # The same stimulus on a release 1.2.1 part must clear the flags, or the case could not tell the parts apart
+    origin = s.origin
+    lines = case.stimulus.model_lines()
+
+    def check(expected, detail):
+        model = sys.modules["channelizer_model"]
+        whole = model.run(lines, MULTIPLIERS)
+        differ = [frame for frame in range(4)
+                  if status_words(whole, origin, frame) != status_words(expected, origin, frame)]
+        if differ != [2, 3]:
+            raise AssertionError(f"status words that a release 1.2.1 part shows differently: {differ}")
+        return f"a release 1.2.1 part shows statuses {differ} with fewer flags"
+    case.checks.append(check)
+
+    u, o, f, t = UNDERRUN, OVERRUN, CONTROL_OVERFLOW, TRUNCATED
+    # Beam 2's burst leaves it without samples for a few slots, so it underruns as well
+    expect_status(case, s.origin, 0, 0, [u | t, o | t, u | f | t, u | t])
+    for frame in (1, 2, 3):
+        expect_status(case, s.origin, frame, 0, [u, o, u | f, u | (o if frame > 1 else 0)])
+    expect_packets(case, s.origin, [(launch(0) + 1, 0, "applied"), (frame_start(1) + 6, 2, "applied")])
+
+
+def flags_old_partitions():
+    case = Case("flags_old_partitions", "release 1.2.1 spine with release 1.2 partitions: clears mark status words, "
+                                        "which the partitions ignore, so every partition flag stays until reset", 22)
+    case.releases = {"spine": "1.2.1", "partitions": "1.2"}
+    mixed_parts(case)
+    return case
+
+
+def flags_old_spine():
+    case = Case("flags_old_spine", "release 1.2 spine with release 1.2.1 partitions: no status word is marked, so "
+                                   "every partition flag stays until reset", 22)
+    case.releases = {"spine": "1.2", "partitions": "1.2.1"}
+    mixed_parts(case)
+    return case
+
+
+SCENARIOS = [workload, straight, groups, fullscale, packets, commit, phases, reset, pulse, clear, flags,
+             flags_old_partitions, flags_old_spine]
 
 
 def restarted(model, lines, assertions):
@@ -1408,7 +1807,8 @@ def build(scenario, model, directory):
     case = scenario()
     lines = case.stimulus.encode()
     model_lines = case.stimulus.model_lines()
-    detail = model.run_detailed(model_lines, MULTIPLIERS)
+    detail = model.run_detailed(model_lines, MULTIPLIERS, **case.releases)
+    assert not case.releases or not (case.stimulus.pulses or case.restart), "a mixed part runs without restarts"
     if case.stimulus.pulses:
         assert not case.restart, "a case restarts its model at held resets or at pulses, not both"
         expected, detail.epochs = pulsed(model, model_lines, case.stimulus.pulses)
@@ -1429,6 +1829,7 @@ def build(scenario, model, directory):
     }
     if case.stimulus.pulses:
         info["pulses"] = " ".join(str(line) for line in case.stimulus.pulses)
+    info.update(case.releases)
     info.update(case.info)
     model.write_case(str(directory / case.name), lines, expected, info)
     print(f"wrote {directory / case.name}: {len(lines)} cycles")
