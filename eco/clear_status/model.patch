diff --git a/model/README.rst b/model/README.rst
index 3319d8e..9beaf4c 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -78,13 +78,13 @@ function                                               result
 ``run_detailed(stimulus, multipliers)``                ``Result`` with ``expected`` and one ``Epoch`` per
                                                        reset release
 ``Result.summary()``                                   per release: tick of cycle 0, frame starts, status
-                                                       word ticks, commits, packet outcomes, first tick
-                                                       of each partition flag, first sample slot
+                                                       word ticks, commits, packet outcomes, clears, first
+                                                       tick of each partition flag, first sample slot
 ``write_case(directory, stimulus, expected, info)``    ``stimulus.hex``, ``expected.hex``, ``info.txt``
 ``StimulusBuilder(ticks)``                             stimulus with samples at the slot rate, control
                                                        words, packets and resets placed by tick
-``packet_words(packet)``                               control words of a schedule, routing or commit
-                                                       packet, check word included
+``packet_words(packet)``                               control words of a schedule, routing, commit or
+                                                       clear packet, check word included
 ``stimulus_line``, ``beam_word``, ``beam_words``       packing of one tick
 ====================================================== ===================================================
 
@@ -93,8 +93,9 @@ ticks that differ from its ``expected.hex``.
 
 An ``Epoch`` keeps the model's internal view of one run in cycles from its cycle 0: the sample slot
 cycles, the samples taken in each slot, the control words sent upstream, every packet with its outcome,
-commits with their completion cycle, frame start and configuration number, the tables of every frame,
-the status word timing and contents, and the sub-band, switched and output samples.
+commits with their completion cycle, frame start and configuration number, the completion cycles of valid
+clear packets, the tables of every frame, the status word timing and contents, and the sub-band, switched
+and output samples.
 
 The samples of the four beams are computed per block with the arithmetic above, so a four-beam run of
 20,000 cycles takes about 0.15 s.
@@ -129,8 +130,13 @@ Where the interface specification leaves a choice, the model takes the following
    egress control slot.
 #. The configuration number and the switch flags in a status word are those held in its launch cycle,
    so a packet that completes in cycle ``t`` is flagged in a status word launched after ``t``.
-#. A header with opcode 0 or 4 to 7 is rejected as a bad packet when it arrives and opens no packet, so
-   the payload words that follow it count as truncated.
+#. A valid clear packet (opcode 4) that completes in cycle ``t`` removes from later status words every
+   switch flag raised before ``t``, on any beam. Flags raised in ``t`` itself stay. A clear is never
+   rejected for a pending commit and leaves the commit, the tables and the configuration number as they
+   are. Clears that complete in one cycle act as one. Partition flags are not affected.
+#. A header with opcode 0, 5, 6 or 7 is rejected as a bad packet when it arrives and opens no packet, so
+   the payload words that follow it count as truncated. A clear header opens a packet whatever its bits
+   7:0, which are checked when the packet completes.
 #. A packet that fails a check (check word, unused bits, opcode, permutation) raises only the
    bad-packet flag, also while a commit is pending.
 #. Two commit packets that complete in the same cycle make one commit, and the configuration number
diff --git a/model/channelizer.py b/model/channelizer.py
index 3ac6ea3..f7f4a18 100644
--- a/model/channelizer.py
+++ b/model/channelizer.py
@@ -27,7 +27,7 @@ FLAG_UNDERRUN = 1 << 9
 FLAG_OVERRUN = 1 << 10
 FLAG_CONTROL_OVERFLOW = 1 << 11
 
-OPCODE_WORDS = {1: 3, 2: 4, 3: 2}
+OPCODE_WORDS = {1: 3, 2: 4, 3: 2, 4: 2}
 
 
 def buffer_depth(multipliers):
@@ -183,7 +183,7 @@ def decode_packet(words):
         return ("routing", output, group, (words[1] >> 5) & 0x1F, words[1] & 0x1F, words[2] & 0x1F)
     if header & 0xFF:
         return None
-    return ("commit",)
+    return ("commit",) if opcode == 3 else ("clear",)
 
 
 def packet_words(packet):
@@ -197,6 +197,8 @@ def packet_words(packet):
         words = [0x800 | 2 << 8 | output << 3 | group, first << 5 | last, source]
     elif kind == "commit":
         words = [0x800 | 3 << 8]
+    elif kind == "clear":
+        words = [0x800 | 4 << 8]
     else:
         raise ValueError(f"unknown packet {packet}")
     check = 0
@@ -221,6 +223,7 @@ class Epoch:
     upstream_words: list = field(default_factory=list)
     packets: list = field(default_factory=list)
     commits: list = field(default_factory=list)
+    clears: list = field(default_factory=list)
     frame_starts: list = field(default_factory=list)
     status: list = field(default_factory=list)
     frame_tables: list = field(default_factory=list)
@@ -356,7 +359,7 @@ def simulate_switch_control(epoch):
             if content is None:
                 record["outcome"] = "bad packet"
                 switch_events.append((cycle, FLAG_BAD_PACKET))
-            elif pending is not None:
+            elif pending is not None and content[0] != "clear":
                 record["outcome"] = "commit pending"
                 switch_events.append((cycle, FLAG_COMMIT_PENDING))
             else:
@@ -367,6 +370,8 @@ def simulate_switch_control(epoch):
                 shadow["schedule"][content[1]] = list(content[2])
             elif content[0] == "routing":
                 shadow["routing"][content[1]][content[2]] = content[3:]
+        if any(content[0] == "clear" for content, _ in decoded):
+            epoch.clears.append(cycle)
         if any(content[0] == "commit" for content, _ in decoded):
             later = [f for f in frame_starts if f > cycle + 1]
             pending = {"complete": cycle, "frame_start": later[0] if later else epoch.cycles,
@@ -385,9 +390,12 @@ def simulate_switch_control(epoch):
         tables = done[-1]["tables"] if done else reset_tables()
         epoch.frame_tables.append(tables)
         launch = next_control_slot(sample, start)
+
+        # A clear removes the flags of events before its own cycle
+        cleared = max((t for t in epoch.clears if t < launch), default=-1)
         flags = 0
         for cycle, bit in switch_events:
-            if cycle < launch:
+            if cleared <= cycle < launch:
                 flags |= bit
         word = (len(done) % 64) | flags
         send = next_control_slot(sample, launch + 5)
@@ -499,6 +507,7 @@ class Result:
                              None if c["frame_start"] is None else epoch.tick(c["frame_start"]), c["number"])
                             for c in epoch.commits],
                 "packets": [(epoch.tick(p["cycle"]), p["beam"], p["outcome"]) for p in epoch.packets],
+                "clears": [epoch.tick(t) for t in epoch.clears],
                 "partition_flags": [{FLAG_NAMES[bit]: epoch.tick(c) for bit, c in flags.items()}
                                     for flags in epoch.partition_flags],
             })
diff --git a/model/check.py b/model/check.py
index 0aaa0c9..66ddd14 100644
--- a/model/check.py
+++ b/model/check.py
@@ -562,6 +562,53 @@ def check_packets():
                                           (3, "truncated"), (3, "applied")], f"{outcomes}")
 
 
+def clear():
+    return ch.packet_words(("clear",))
+
+
+def check_clear():
+    section("clear packets")
+    multipliers = 8
+    ticks = 3000
+    builder, zero, sources, first_ticks = straight_through(multipliers, [0, 0, 0, 0], ticks, 71, stagger=False)
+    cycles = ticks - zero
+    bad_routing = routing(1, 0, 0, 15, 0)
+    bad_routing[-1] ^= 1
+    bad_clear = clear()
+    bad_clear[-1] ^= 4
+
+    # bad packet, then a clear with a stray payload word completing in its cycle on a higher beam
+    bad = completion_cycle(multipliers, place_ending(builder, 0, zero + 700, bad_routing) - zero)
+    cleared = completion_cycle(multipliers, place_ending(builder, 2, zero + 1000, clear()) - zero)
+    stray = completion_cycle(multipliers, place_ending(builder, 3, zero + 1000, [0x123]) - zero)
+
+    # clear with a wrong check word, then a commit and a valid clear while it is pending
+    wrong = completion_cycle(multipliers, place_ending(builder, 1, zero + 1200, bad_clear) - zero)
+    committed = completion_cycle(multipliers, place_ending(builder, 0, zero + 1500, commit()) - zero)
+    second = completion_cycle(multipliers, place_ending(builder, 3, zero + 1700, clear()) - zero)
+    frame, frame_start = first_frame_after(multipliers, committed + 1, cycles)
+    result = ch.run_detailed(builder.lines(), multipliers)
+    expected = result.expected
+
+    slots = slot_cycles(multipliers, cycles)
+    launches = [first_control_slot(multipliers, slots[s] + 1) for s in range(160, len(slots), 256)]
+    status = [value for _, value in status_words(expected, 1)]
+    launches = launches[:len(status)]
+    check("clear and stray word complete in one cycle, second clear while the commit is pending",
+          cleared == stray and second < frame_start, f"clear {cleared}, commit {committed}, frame start {frame_start}")
+    want_bad = [bad < launch <= cleared or launch > wrong and launch <= second for launch in launches]
+    want_truncated = [cleared < launch <= second for launch in launches]
+    check("bad packet removed by the clear, set again by the clear with a wrong check word",
+          [bool(v & ch.FLAG_BAD_PACKET) for v in status] == want_bad, " ".join(f"{v:03x}" for v in status))
+    check("truncation in the clear's own cycle stands until the next clear",
+          [bool(v & ch.FLAG_TRUNCATED) for v in status] == want_truncated)
+    check(f"configuration number steps at frame {frame} across the clears",
+          [v & 63 for v in status] == [int(j >= frame) for j in range(len(status))])
+    outcomes = [(p["beam"], p["outcome"]) for p in result.epochs[0].packets]
+    check("packet outcomes", outcomes == [(0, "bad packet"), (3, "truncated"), (2, "applied"), (1, "bad packet"),
+                                          (0, "applied"), (3, "applied")], f"{outcomes}")
+
+
 def check_reset():
     section("reset")
     multipliers = 8
@@ -596,7 +643,7 @@ def main():
     start = time.time()
     steps = [check_tables, check_core, check_perfect_reconstruction, check_ranges, check_error_bound,
              check_slots, check_straight_through, check_ingress_flags, check_commit_rules,
-             check_guards_and_shift, check_packets, check_reset]
+             check_guards_and_shift, check_packets, check_clear, check_reset]
     for step in steps:
         try:
             step()
