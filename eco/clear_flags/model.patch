diff --git a/model/README.rst b/model/README.rst
index 9beaf4c..4de1bce 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -77,9 +77,12 @@ function                                               result
 ``run(stimulus, multipliers)``                         expected egress words, one per tick
 ``run_detailed(stimulus, multipliers)``                ``Result`` with ``expected`` and one ``Epoch`` per
                                                        reset release
+``spine=``, ``partitions=`` (either function)          release of each level, ``"1.2.1"`` (default) or
+                                                       ``"1.2"``, for a part that mixes them
 ``Result.summary()``                                   per release: tick of cycle 0, frame starts, status
-                                                       word ticks, commits, packet outcomes, clears, first
-                                                       tick of each partition flag, first sample slot
+                                                       word ticks, commits, packet outcomes, clears, marked
+                                                       status word ticks, first tick of each partition flag,
+                                                       first sample slot
 ``write_case(directory, stimulus, expected, info)``    ``stimulus.hex``, ``expected.hex``, ``info.txt``
 ``StimulusBuilder(ticks)``                             stimulus with samples at the slot rate, control
                                                        words, packets and resets placed by tick
@@ -89,13 +92,14 @@ function                                               result
 ====================================================== ===================================================
 
 ``python3 model/channelizer.py check-case DIR`` runs the model on a case directory and reports the
-ticks that differ from its ``expected.hex``.
+ticks that differ from its ``expected.hex``. It takes the releases of the two levels from the ``spine``
+and ``partitions`` lines of ``info.txt``, if there are any.
 
 An ``Epoch`` keeps the model's internal view of one run in cycles from its cycle 0: the sample slot
 cycles, the samples taken in each slot, the control words sent upstream, every packet with its outcome,
 commits with their completion cycle, frame start and configuration number, the completion cycles of valid
-clear packets, the tables of every frame, the status word timing and contents, and the sub-band, switched
-and output samples.
+clear packets, the cycle of every partition flag event, the tables of every frame, the status word timing,
+contents and clear mark, and the sub-band, switched and output samples.
 
 The samples of the four beams are computed per block with the arithmetic above, so a four-beam run of
 20,000 cycles takes about 0.15 s.
@@ -108,7 +112,8 @@ file             contents
 ================ ====================================================================================
 ``stimulus.hex`` one line per tick, 15 hex digits: bit 56 ``rst_n``, bits 55:0 the four ingress words
 ``expected.hex`` one line per tick, 14 hex digits: bits 55:0 the four egress words
-``info.txt``     ``key=value`` lines, at least ``cycles`` and ``multipliers``
+``info.txt``     ``key=value`` lines, at least ``cycles`` and ``multipliers``, and ``spine`` and
+                 ``partitions`` for a case of a part that mixes releases
 ================ ====================================================================================
 
 Decisions
@@ -128,12 +133,19 @@ Where the interface specification leaves a choice, the model takes the following
 #. A partition flag is set at the end of the cycle of its event (the slot for an underrun, the write
    cycle ``c + 2`` for an overrun or a control overflow) and counts in a status word sent in a later
    egress control slot.
+#. The switch marks (bit 12 on the sub-band bus) the first status word launched after a valid clear. A
+   clear that completes in a launch cycle marks the next word, and several clears before one launch make
+   one mark. A partition clears its flags at the end of the cycle in which it sends a marked word, so the
+   marked word shows every event up to the cycle before, and an event in the send cycle shows in the next
+   word. A mark that a reset cuts off clears nothing. A release 1.2 spine marks no word, and release 1.2
+   partitions clear nothing on a marked word, so on a part that mixes releases the partition flags
+   stay until reset.
 #. The configuration number and the switch flags in a status word are those held in its launch cycle,
    so a packet that completes in cycle ``t`` is flagged in a status word launched after ``t``.
 #. A valid clear packet (opcode 4) that completes in cycle ``t`` removes from later status words every
    switch flag raised before ``t``, on any beam. Flags raised in ``t`` itself stay. A clear is never
    rejected for a pending commit and leaves the commit, the tables and the configuration number as they
-   are. Clears that complete in one cycle act as one. Partition flags are not affected.
+   are. Clears that complete in one cycle act as one.
 #. A header with opcode 0, 5, 6 or 7 is rejected as a bad packet when it arrives and opens no packet, so
    the payload words that follow it count as truncated. A clear header opens a packet whatever its bits
    7:0, which are checked when the packet completes.
diff --git a/model/channelizer.py b/model/channelizer.py
index f7f4a18..e788729 100644
--- a/model/channelizer.py
+++ b/model/channelizer.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Channelizer cycle model
 
+import bisect
 import os
 import sys
 from collections import deque
@@ -29,6 +30,10 @@ FLAG_CONTROL_OVERFLOW = 1 << 11
 
 OPCODE_WORDS = {1: 3, 2: 4, 3: 2, 4: 2}
 
+# Releases of either level; a release 1.2 level ignores the clear mark
+RELEASE = "1.2.1"
+RELEASES = ("1.2", "1.2.1")
+
 
 def buffer_depth(multipliers):
     return 2 if multipliers in (4, 8) else 3
@@ -213,6 +218,8 @@ class Epoch:
     start_tick: int
     cycles: int
     multipliers: int
+    spine: str = RELEASE
+    partitions: str = RELEASE
     egress: np.ndarray = None
     slot_cycles: np.ndarray = None
     samples: list = None
@@ -220,6 +227,7 @@ class Epoch:
     skipped_slot: list = None
     partition_flags: list = None
     partition_counts: list = None
+    partition_events: list = None
     upstream_words: list = field(default_factory=list)
     packets: list = field(default_factory=list)
     commits: list = field(default_factory=list)
@@ -254,11 +262,13 @@ def simulate_ingress(epoch, words):
     epoch.skipped_slot = [None] * BEAMS
     epoch.partition_flags = [{} for _ in range(BEAMS)]
     epoch.partition_counts = [{} for _ in range(BEAMS)]
+    epoch.partition_events = [{} for _ in range(BEAMS)]
     slot = 0
 
     def raise_flag(cycle, beam, bit):
         epoch.partition_flags[beam].setdefault(bit, cycle)
         epoch.partition_counts[beam][bit] = epoch.partition_counts[beam].get(bit, 0) + 1
+        epoch.partition_events[beam].setdefault(bit, []).append(cycle)
 
     for c in range(cycles):
         for b in range(BEAMS):
@@ -384,6 +394,7 @@ def simulate_switch_control(epoch):
     # tables and status word of each frame
     sample = np.zeros(epoch.cycles, dtype=bool)
     sample[slot_cycles] = True
+    previous_launch = -1
     for j, start in enumerate(frame_starts):
         done = [commit for commit in epoch.commits if commit["frame_start"] is not None
                 and commit["frame_start"] <= start]
@@ -398,9 +409,13 @@ def simulate_switch_control(epoch):
             if cleared <= cycle < launch:
                 flags |= bit
         word = (len(done) % 64) | flags
+
+        # The first word launched after a clear carries the mark, also for a clear in the previous launch cycle
+        marked = epoch.spine != "1.2" and any(previous_launch <= t < launch for t in epoch.clears)
+        previous_launch = launch
         send = next_control_slot(sample, launch + 5)
         epoch.status.append({"frame": j, "frame_start": start, "launch": launch, "send": send,
-                             "egress": send + 2, "switch_word": word})
+                             "egress": send + 2, "switch_word": word, "marked": marked})
 
 
 def simulate_datapath(epoch):
@@ -444,20 +459,29 @@ def simulate_egress(epoch):
     sent = epoch.slot_cycles + 2
     keep = sent < cycles
     words[sent[keep]] = (1 << 13) | (epoch.outputs[:, :keep.sum()].T & 0xFFF)
+
+    # A partition clears its flags at the end of the cycle in which it sends a marked word, so an event in
+    # that cycle counts in the next word
+    counted_from = -1
     for status in epoch.status:
-        if status["egress"] >= cycles:
-            continue
-        for b in range(BEAMS):
-            flags = 0
-            for bit, cycle in epoch.partition_flags[b].items():
-                if cycle < status["send"]:
-                    flags |= bit
-            words[status["egress"], b] = (3 << 12) | status["switch_word"] | flags
+        if status["send"] >= cycles:
+            break
+        if status["egress"] < cycles:
+            for b in range(BEAMS):
+                flags = 0
+                for bit, events in epoch.partition_events[b].items():
+                    first = bisect.bisect_left(events, counted_from)
+                    if first < len(events) and events[first] < status["send"]:
+                        flags |= bit
+                words[status["egress"], b] = (3 << 12) | status["switch_word"] | flags
+        if status["marked"] and epoch.partitions != "1.2":
+            counted_from = status["send"]
     epoch.egress = words
 
 
-def simulate_epoch(words, multipliers, start_tick=0):
-    epoch = Epoch(start_tick=start_tick, cycles=len(words), multipliers=multipliers)
+def simulate_epoch(words, multipliers, start_tick=0, spine=RELEASE, partitions=RELEASE):
+    epoch = Epoch(start_tick=start_tick, cycles=len(words), multipliers=multipliers, spine=spine,
+                  partitions=partitions)
     simulate_ingress(epoch, words)
     simulate_switch_control(epoch)
     simulate_datapath(epoch)
@@ -508,6 +532,8 @@ class Result:
                             for c in epoch.commits],
                 "packets": [(epoch.tick(p["cycle"]), p["beam"], p["outcome"]) for p in epoch.packets],
                 "clears": [epoch.tick(t) for t in epoch.clears],
+                "marked_status": [epoch.tick(s["egress"]) for s in epoch.status
+                                  if s["marked"] and s["egress"] < epoch.cycles],
                 "partition_flags": [{FLAG_NAMES[bit]: epoch.tick(c) for bit, c in flags.items()}
                                     for flags in epoch.partition_flags],
             })
@@ -518,15 +544,17 @@ def as_lines(stimulus):
     return np.array([int(line) for line in stimulus], dtype=np.int64)
 
 
-def run_detailed(stimulus, multipliers):
+def run_detailed(stimulus, multipliers, spine=RELEASE, partitions=RELEASE):
     check_multipliers(multipliers)
+    if spine not in RELEASES or partitions not in RELEASES:
+        raise ValueError(f"releases {spine} and {partitions}: each must be one of {', '.join(RELEASES)}")
     lines = as_lines(stimulus)
     rst_n = (lines >> 56) & 1
     words = np.stack([(lines >> (14 * b)) & 0x3FFF for b in range(BEAMS)], axis=1)
     egress = np.zeros((len(lines), BEAMS), dtype=np.int64)
     epochs = []
     for start, cycles in reset_epochs(rst_n):
-        epoch = simulate_epoch(words[start:start + cycles], multipliers, start)
+        epoch = simulate_epoch(words[start:start + cycles], multipliers, start, spine, partitions)
         egress[start:start + cycles] = epoch.egress
         epochs.append(epoch)
     expected = np.zeros(len(lines), dtype=np.int64)
@@ -535,8 +563,8 @@ def run_detailed(stimulus, multipliers):
     return Result(expected=expected, epochs=epochs, multipliers=multipliers)
 
 
-def run(stimulus, multipliers):
-    return run_detailed(stimulus, multipliers).expected
+def run(stimulus, multipliers, spine=RELEASE, partitions=RELEASE):
+    return run_detailed(stimulus, multipliers, spine, partitions).expected
 
 
 # stimulus construction
@@ -613,7 +641,7 @@ def main(argv):
         info = dict(line.strip().split("=", 1) for line in open(os.path.join(directory, "info.txt")) if "=" in line)
         stimulus = read_hex(os.path.join(directory, "stimulus.hex"))
         expected = read_hex(os.path.join(directory, "expected.hex"))
-        result = run(stimulus, int(info["multipliers"]))
+        result = run(stimulus, int(info["multipliers"]), info.get("spine", RELEASE), info.get("partitions", RELEASE))
         if len(expected) != len(result):
             print(f"{directory}: {len(expected)} expected lines for {len(result)} stimulus lines")
             return 1
diff --git a/model/check.py b/model/check.py
index 66ddd14..b65c929 100644
--- a/model/check.py
+++ b/model/check.py
@@ -609,6 +609,151 @@ def check_clear():
                                           (0, "applied"), (3, "applied")], f"{outcomes}")
 
 
+def check_partition_clear():
+    section("partition flags and the clear mark")
+    for multipliers in (8, 6):
+        ticks = 3400 if multipliers == 8 else 4600
+        builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 81, stagger=False)
+        cycles = ticks - zero
+        slots = slot_cycles(multipliers, cycles)
+        launches = [first_control_slot(multipliers, slots[s] + 1) for s in range(160, len(slots), 256)]
+        sends = [first_control_slot(multipliers, launch + 6) for launch in launches]
+
+        # control overflow on beam 3 before status 0
+        builder.words[zero + 100:zero + 112, 3] = 0
+        builder.control(3, zero + 100, [0x123] * 12, spacing=1)
+
+        # A clear completing in a launch cycle marks the next word. At 8 multipliers no clear completes in a launch
+        # cycle, so the clear completes in the cycle after launch 1; at 6 the first launch that a clear can meet is 2.
+        k = 1 if multipliers == 8 else 2
+        target = launches[k] if multipliers == 6 else launches[k] + 1
+        presented = next(p for p in range(launches[k] - 40, launches[k])
+                         if completion_cycle(multipliers, p) == target and not builder.words[zero + p, 0] >> 12 & 1)
+        builder.words[zero + presented - 2, 0] = 0
+        builder.control(0, zero + presented - 2, clear())
+
+        # A control overflow on beam 1 in the cycle in which the marked word is sent
+        # At 6 multipliers the queue only fills in the cycle after a sample slot, which this send cycle is not.
+        drop = sends[k + 1]
+        if multipliers == 8:
+            builder.words[zero + drop - 8:zero + drop - 1, 1] = 0
+            builder.control(1, zero + drop - 8, [0x0F0] * 7, spacing=1)
+        result = ch.run_detailed(builder.lines(), multipliers)
+        epoch = result.epochs[0]
+        expected = result.expected
+
+        check(f"{multipliers} multipliers: clear completes in cycle {target}, launch {k} in cycle {launches[k]}",
+              epoch.clears == [target])
+        if multipliers == 8:
+            check(f"{multipliers} multipliers: control overflow on beam 1 in the send cycle {drop} of status {k + 1}",
+                  drop in epoch.partition_events[1].get(ch.FLAG_CONTROL_OVERFLOW, []))
+
+        # Every status word shows the events since the last marked word was sent, that send cycle included
+        words = [status_words(expected, b) for b in range(4)]
+        follows = True
+        counted_from = -1
+        for j, launch in enumerate(launches[:len(words[0])]):
+            for b in range(4):
+                want = 0
+                for bit, events in epoch.partition_events[b].items():
+                    if any(counted_from <= e < sends[j] for e in events):
+                        want |= bit
+                follows &= words[b][j][1] & 0xE00 == want
+            if any((launches[j - 1] if j else -1) <= t < launch for t in epoch.clears):
+                counted_from = sends[j]
+        check(f"{multipliers} multipliers: partition flags follow the events and the marked word", follows)
+        overflow = [[bool(words[b][j][1] & ch.FLAG_CONTROL_OVERFLOW) for j in range(k + 3)] for b in (1, 3)]
+        check(f"{multipliers} multipliers: overflow kept up to the marked status {k + 1}",
+              overflow[1] == [True] * (k + 2) + [False], f"{overflow[1]}")
+        if multipliers == 8:
+            check(f"{multipliers} multipliers: overflow in the send cycle of status {k + 1} shown in status {k + 2} only",
+                  overflow[0] == [False] * (k + 2) + [True], f"{overflow[0]}")
+
+
+def check_controller():
+    section("controller's clear procedure")
+    multipliers = 8
+    ticks = 2400
+    frame = 1
+
+    def part(offset, late_event=False, probe=False):
+        """Straight-through traffic with flags on every level and a clear whose check word is presented on beam 0
+        in cycle F + offset of the given frame."""
+        builder, zero, _, _ = straight_through(multipliers, [0, 0, 0, 0], ticks, 91, stagger=False)
+        cycles = ticks - zero
+        start = slot_cycles(multipliers, cycles)[160 + 256 * frame]
+        presented = start + offset
+        place_ending(builder, 1, zero + 150, [0x2AA])
+
+        # beam 2 overruns from cycle 500 to the end, beam 3 underruns once for the probe
+        for c in range(500, cycles - 1, 2):
+            builder.words[zero + c, 2] = ch.beam_word(1, 0, 100)
+        if probe:
+            builder.words[zero + 301:zero + 307, 3] = 0
+        builder.words[zero + presented - 2:zero + presented + 1, 0] = 0
+        builder.words[zero + presented - 2, 0] = ch.beam_word(1, 1, clear()[0])
+        builder.words[zero + presented, 0] = ch.beam_word(1, 1, clear()[1])
+        if late_event:
+            place_ending(builder, 3, zero + presented + 2, [0x155])
+        return builder, zero, presented
+
+    def procedure(builder, zero, presented, spine=ch.RELEASE, partitions=ch.RELEASE):
+        """The clear as a controller confirms it from the ports: the marked word is the first egress status word
+        at or after cycle c + 15, and bits 6 to 8 of it must be zero, or the clear is sent once more."""
+        attempts = []
+        for attempt in range(2):
+            result = ch.run_detailed(builder.lines(), multipliers, spine, partitions)
+            words = [status_words(result.expected, b) for b in range(4)]
+            index = next(j for j, (tick, _) in enumerate(words[0]) if tick - zero >= presented + 15)
+            confirmed = words[0][index][1] & 0x1C0 == 0
+            attempts.append({"presented": presented, "marked": index, "egress": words[0][index][0] - zero,
+                             "words": [[value for _, value in beam] for beam in words], "result": result,
+                             "confirmed": confirmed})
+            if confirmed:
+                break
+            presented = words[0][index][0] - zero + 21
+            place_ending(builder, 0, zero + presented, clear())
+        return attempts
+
+    # Sweep the check word over F - 8 to F - 3
+    for offset in range(-8, -2):
+        builder, zero, presented = part(offset)
+        attempts = procedure(builder, zero, presented)
+        first = attempts[0]
+        epoch = first["result"].epochs[0]
+        marked = [j for j, status in enumerate(epoch.status) if status["marked"]]
+        start = epoch.frame_starts[frame]
+        completes = presented + (6 if presented % 2 else 7)
+        words = first["words"]
+        index = first["marked"]
+        due = start + 9 if offset <= -6 else start + 521
+        detail = (f"c = F{offset:+d}, clear in cycle {epoch.clears} (F{epoch.clears[0] - start:+d}), marked word at egress "
+                  f"F{first['egress'] - start:+d}, {len(attempts)} clear(s), beam 2 after it {words[2][index + 1]:03x}")
+        passed = (epoch.clears == [completes] and marked == [index] and first["egress"] == due and len(attempts) == 1
+                  and words[0][index - 1] & ch.FLAG_TRUNCATED and words[2][index + 1] & ch.FLAG_OVERRUN
+                  and all(words[b][index] & 0x1000 == 0 for b in range(4)))
+        check("port rule finds the marked word, one clear confirms it despite a persistent overrun", passed, detail)
+
+    # A switch event after the clear shows in the marked word, and the clear is sent once more
+    builder, zero, presented = part(-8, late_event=True)
+    attempts = procedure(builder, zero, presented)
+    check("new truncation after the clear: bits 6 to 8 set in the marked word, confirmed by one repeat",
+          [a["confirmed"] for a in attempts] == [False, True],
+          " then ".join(f"{a['words'][0][a['marked']]:03x}" for a in attempts))
+
+    # A deliberate underrun tells a mixed part from a release 1.2.1 part
+    for spine, partitions in ((ch.RELEASE, ch.RELEASE), (ch.RELEASE, "1.2"), ("1.2", ch.RELEASE)):
+        builder, zero, presented = part(-8, probe=True)
+        first = procedure(builder, zero, presented, spine, partitions)[0]
+        after = first["words"][3][first["marked"] + 1]
+        kept = spine != ch.RELEASE or partitions != ch.RELEASE
+        check(f"probe on a part with a release {spine} spine and release {partitions} partitions: underrun "
+              f"{'kept' if kept else 'cleared'} after the marked word, the clear confirmed",
+              bool(after & ch.FLAG_UNDERRUN) == kept and first["confirmed"]
+              and first["words"][3][first["marked"]] & ch.FLAG_UNDERRUN, f"{first['words'][3][first['marked']]:03x} "
+              f"then {after:03x}")
+
+
 def check_reset():
     section("reset")
     multipliers = 8
@@ -643,7 +788,8 @@ def main():
     start = time.time()
     steps = [check_tables, check_core, check_perfect_reconstruction, check_ranges, check_error_bound,
              check_slots, check_straight_through, check_ingress_flags, check_commit_rules,
-             check_guards_and_shift, check_packets, check_clear, check_reset]
+             check_guards_and_shift, check_packets, check_clear, check_partition_clear, check_controller,
+             check_reset]
     for step in steps:
         try:
             step()
