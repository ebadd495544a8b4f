diff --git a/tb/README.rst b/tb/README.rst
index 4593fc7..5745fa6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -112,9 +112,21 @@ run              cycles    time (s)   scenarios
                                       routing change and bad packets that a pulse clears, samples in
                                       the line of every pulse (on two beams at the first, on all four
                                       at the others), and a functional reset after the last run
+``clear``        10,696    0.48       status-clear packets in seven reset segments: every switch flag
+                                      removed by one clear, a clear one cycle after a status launch
+                                      and one in the frame start in which a commit takes effect,
+                                      flags raised two cycles before and after a clear, a bad,
+                                      truncated or rejected packet in a clear's own cycle on a lower
+                                      and on a higher beam, clears while a commit is pending and in
+                                      its completion cycle, two clears in one cycle, clears with a
+                                      wrong check word or a header bit set (completed and cut off),
+                                      a clear cut off by a header, a payload word after a clear, a
+                                      reset between a clear's header and its check word, and
+                                      underrun, overrun and control overflow kept across a clear sent
+                                      on the overflowed beam
 ================ ========= ========== ===============================================================
 
-Times are for Verilator with the full design and its assertions, one run at a time, and add up to 2.2
+Times are for Verilator with the full design and its assertions, one run at a time, and add up to 2.7
 seconds. Building the bench with the design takes about 20 seconds with four build jobs. The four-state
 simulator takes 0.5 to 1.2 seconds a run.
 
@@ -166,10 +178,12 @@ folder. Regenerate all cases, or some, with::
 The generator also holds every case to its purpose before writing it and stops when one misses. It
 checks the status word of each frame that a scenario is about, the switch's output in the model
 against a map of groups and guards derived from the specification, the straight-through error, and
-that the full-scale run negates sub-band samples that saturated at -32767. The reset run's expected
-words come from a model restarted at each reset, and the generator stops if they differ from one model
-run through the whole file. The model knows functional resets only, so for a run in test mode it is
-given a release three lines early, which puts its cycle 0 on the release line as in test mode.
+that the full-scale run negates sub-band samples that saturated at -32767. In the clear run it also
+checks the cycle, beam and outcome of every packet that a scenario is about, and that the reset falls
+between a clear's header and its check word. The reset run's expected words come from a model restarted
+at each reset, and the generator stops if they differ from one model run through the whole file. The
+model knows functional resets only, so for a run in test mode it is given a release three lines early,
+which puts its cycle 0 on the release line as in test mode.
 The pulse run's expected words come from a model restarted at each pulse behind a held reset of its own,
 which puts its cycle 0 on the pulse line, while the pulse line keeps the word of the run before. For each
 pulse that cuts off a run in full traffic, the generator stops if that run shows no egress sample on some
@@ -190,3 +204,7 @@ run, a ``test_mode`` change while the design runs, and a shift that no reset fol
 passes with a stand-in that clears its egress at each pulse, and fails with one that does not, with an
 expected file from a model that ignores the pulses, without its ``pulses`` key, with a pulse listed on a
 reset line, and with one expected word flipped in a pulse's own line or in the run after a pulse.
+The clear run fails with expected files from three faulty models, whose clear removes nothing (72
+mismatches), also removes flags raised in its own cycle (28) or is rejected while a commit is pending
+(32). It also fails on two faulty copies of the design, in which a clear removes flags raised in its own
+cycle (28 mismatches) or does nothing while a commit is pending (32), and every other run passes on both.
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index aae58f2..8ceaad0 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -74,6 +74,10 @@ def frame_start(frame):
     return cycle_of(BLOCK_SLOTS * (FRAME_BLOCKS * frame + READ_LAG_BLOCKS))
 
 
+def launch(frame):
+    return next_control(frame_start(frame))
+
+
 def status_egress(frame):
     return next_control(next_control(frame_start(frame)) + STATUS_HOP) + EGRESS_LAG
 
@@ -118,6 +122,10 @@ def commit_packet(corrupt=0):
     return with_check([0x800 | 3 << 8], corrupt)
 
 
+def clear_packet(corrupt=0, bits=0):
+    return with_check([0x800 | 4 << 8 | bits], corrupt)
+
+
 # resolved switch map of one output, as the specification defines it
 def resolve(groups, banks):
     covered = []
@@ -392,6 +400,18 @@ def expect_outcomes(case, origin, counts):
     case.checks.append(check)
 
 
+def expect_packets(case, origin, wanted):
+    """Cycle, beam and outcome of the packets that a scenario is about, as the model resolves them."""
+    def check(expected, detail):
+        epoch = next(e for e in detail.epochs if e.start_tick == origin)
+        found = {(record["cycle"], record["beam"], record["outcome"]) for record in epoch.packets}
+        missing = [item for item in wanted if item not in found]
+        if missing:
+            raise AssertionError(f"packets {missing} not in the model, which has {sorted(found)}")
+        return "packets " + ", ".join(f"{outcome} on beam {beam} in cycle {cycle}" for cycle, beam, outcome in wanted)
+    case.checks.append(check)
+
+
 def expect_switch(case, origin, frames, tables):
     """Sub-band samples that the switch sends in the given read-side frames, from the model's analysis output."""
     def check(expected, detail):
@@ -1070,7 +1090,283 @@ def table_rounds(case):
                                      "commit pending": 4 * 4 * BEAMS})
 
 
-SCENARIOS = [workload, straight, groups, fullscale, packets, commit, phases, reset, pulse]
+def clear():
+    case = Case("clear", "status-clear packets: every switch flag cleared, events in the clear's own cycle on other "
+                         "beams, clears beside a status launch and a pending commit, clears together, malformed and "
+                         "truncated clears, a reset in mid-clear, partition flags kept", 20)
+    clear_flags(case)
+    same_cycle_events(case)
+    clears_and_commits(case)
+    malformed_clears(case)
+    clear_and_reset(case)
+    partition_flags(case)
+    return case
+
+
+def traffic(case, length):
+    for b in range(BEAMS):
+        case.stimulus.source(b, 0, broadband(case, length // 2, 600))
+
+
+def clear_flags(case):
+    """All three switch flags cleared at once, clears beside a status launch, events just before and after a clear."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(3) + 10
+    traffic(case, length)
+    bad_routing = routing_packet(1, 0, 0, 31, 3, corrupt=8)
+
+    # three flags and a commit before the first status word
+    first = [routing_packet(0, 0, 0, 30, 1)]
+    s.packet_ending(3, first[0], 81)
+    s.packet_ending(0, bad_routing, 101)
+    s.packet_ending(1, [0x123], 121)
+    s.packet_ending(2, commit_packet(), 141)
+    s.packet_ending(3, routing_packet(1, 0, 0, 31, 2), 161)
+
+    # Clear one cycle after launch 0, so that status 0 keeps the flags and status 1 is the first without them
+    s.packet_ending(0, clear_packet(), launch(0) + 1)
+
+    # new flags and a commit, then a clear in the read-side frame start in which the commit takes effect
+    second = [schedule_packet(5, [1, 0, 2, 3])]
+    s.packet_ending(3, [0x2AA], 901)
+    s.packet_ending(1, [0x800 | 6 << 8], 951)
+    s.packet_ending(3, second[0], 951)
+    s.packet_ending(0, commit_packet(), 1001)
+    s.packet_ending(2, schedule_packet(6, [0, 1, 3, 2]), 1101)
+    s.packet_ending(1, clear_packet(), frame_start(2))
+
+    # Events arrive every second cycle, so these are the nearest ones before and after the clear
+    t = 1401
+    s.packet_ending(2, [0x155], t - 2)
+    s.packet_ending(3, clear_packet(), t)
+    s.packet_ending(0, bad_routing, t + 2)
+    s.finish(length)
+
+    expect_status(case, s.origin, 0, 1, BAD_PACKET | TRUNCATED | COMMIT_PENDING)
+    expect_status(case, s.origin, 1, 1, 0)
+    expect_status(case, s.origin, 2, 2, 0)
+    expect_status(case, s.origin, 3, 2, BAD_PACKET)
+    expect_switch(case, s.origin, [0, 1], Tables().write(first))
+    expect_switch(case, s.origin, [2, 3], Tables().write(first + second))
+    expect_packets(case, s.origin, [(launch(0) + 1, 0, "applied"), (frame_start(2), 1, "applied"),
+                                    (t - 2, 2, "truncated"), (t, 3, "applied"), (t + 2, 0, "bad packet")])
+    expect_outcomes(case, s.origin, {"applied": 7, "bad packet": 3, "truncated": 3, "commit pending": 2})
+
+
+def same_cycle_events(case):
+    """A clear and a bad, truncated or rejected packet raised in the same cycle on two beams, in both beam orders."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(5) + 10
+    traffic(case, length)
+    wanted = []
+
+    # One frame each: (flag, event beam, clear beam); the other flags are raised earlier in the frame
+    for j, (flag, event_beam, clear_beam) in enumerate([(BAD_PACKET, 0, 3), (BAD_PACKET, 3, 0),
+                                                       (TRUNCATED, 1, 2), (TRUNCATED, 2, 1),
+                                                       (COMMIT_PENDING, 0, 1), (COMMIT_PENDING, 3, 2)]):
+        base = frame_start(j) - frame_start(0)
+        t = base + 261
+        others = [b for b in range(BEAMS) if b not in (event_beam, clear_beam)]
+        if flag == BAD_PACKET:
+            s.packet_ending(others[0], [0x456], base + 61)
+            s.packet_ending(others[1], commit_packet(), base + 101)
+            s.packet_ending(clear_beam, schedule_packet(9, [2, 3, 0, 1]), base + 141)
+            if event_beam == 0:
+                s.packet_ending(event_beam, routing_packet(3, 2, 8, 12, 8, corrupt=0x40), t)
+            else:
+                s.packet_ending(event_beam, [0x800 | 5 << 8], t)
+            outcome = "bad packet"
+        elif flag == TRUNCATED:
+            s.packet_ending(others[0], schedule_packet(11, [0, 1, 2, 3], corrupt=1), base + 61)
+            if event_beam == 1:
+                s.packet_ending(others[1], commit_packet(), base + 101)
+                s.packet_ending(others[0], routing_packet(2, 1, 4, 7, 4), base + 141)
+                s.packet_ending(event_beam, [0x3FF], t)
+            else:
+                # The header of a commit cuts off an open routing packet, and the commit then completes
+                s.packet_ending(event_beam, routing_packet(1, 3, 0, 3, 0)[:2], base + 203)
+                s.packet_ending(event_beam, commit_packet(), t + 2)
+            outcome = "truncated"
+        else:
+            s.packet_ending(others[0], routing_packet(0, 0, 0, 31, 5, corrupt=2), base + 61)
+            s.packet_ending(others[1], [0x0F0], base + 81)
+            s.packet_ending(others[0], commit_packet(), base + 141)
+            if event_beam == 0:
+                s.packet_ending(event_beam, routing_packet(3, 0, 1, 31, 0), t)
+            else:
+                s.packet_ending(event_beam, commit_packet(), t)
+            outcome = "commit pending"
+        s.packet_ending(clear_beam, clear_packet(), t)
+        expect_status(case, s.origin, j, j + 1, flag)
+        wanted += [(t, event_beam, outcome), (t, clear_beam, "applied")]
+    s.finish(length)
+
+    expect_switch(case, s.origin, [0, 1, 2, 3, 4, 5], Tables())
+    expect_packets(case, s.origin, wanted)
+    expect_outcomes(case, s.origin, {"applied": 12, "bad packet": 6, "truncated": 6, "commit pending": 5})
+
+
+def clears_and_commits(case):
+    """Clears while a commit is pending and in the commit's completion cycle, and two clears in one cycle."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(2) + 10
+    traffic(case, length)
+
+    # clear while the commit is pending
+    first = [routing_packet(2, 0, 2, 31, 0)]
+    s.packet_ending(3, first[0], 41)
+    s.packet_ending(1, schedule_packet(4, [1, 1, 2, 3]), 61)
+    s.packet_ending(2, [0x2F0], 81)
+    s.packet_ending(0, commit_packet(), 201)
+    s.packet_ending(3, clear_packet(), 251)
+
+    # clear in the cycle in which a commit completes
+    second = [schedule_packet(3, [3, 2, 1, 0])]
+    s.packet_ending(3, [0x800 | 7 << 8], 553)
+    s.packet_ending(0, [0x0AB], 573)
+    s.packet_ending(0, second[0], 633)
+    s.packet_ending(1, commit_packet(), 713)
+    s.packet_ending(2, clear_packet(), 713)
+
+    # two clears in one cycle with a stray payload word on a beam between them
+    s.packet_ending(0, routing_packet(1, 7, 3, 6, 3, corrupt=0x100), 1065)
+    s.packet_ending(2, commit_packet(), 1105)
+    s.packet_ending(3, routing_packet(1, 0, 0, 31, 1), 1145)
+    for b in (0, 3):
+        s.packet_ending(b, clear_packet(), 1285)
+    s.packet_ending(1, [0x3FF], 1285)
+    s.finish(length)
+
+    expect_status(case, s.origin, 0, 1, 0)
+    expect_status(case, s.origin, 1, 2, 0)
+    expect_status(case, s.origin, 2, 3, TRUNCATED)
+    tables = Tables().write(first)
+    expect_switch(case, s.origin, [0], tables)
+    expect_switch(case, s.origin, [1, 2], tables.copy().write(second))
+    expect_packets(case, s.origin, [(201, 0, "applied"), (251, 3, "applied"), (713, 1, "applied"),
+                                    (713, 2, "applied"), (1285, 0, "applied"), (1285, 3, "applied"),
+                                    (1285, 1, "truncated")])
+    expect_outcomes(case, s.origin, {"applied": 9, "bad packet": 3, "truncated": 3, "commit pending": 1})
+
+
+def malformed_clears(case):
+    """Clears with a wrong check word or header bits set, cut off by a header, and followed by a payload word."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(4) + 10
+    traffic(case, length)
+
+    # wrong check word
+    s.packet_ending(0, [0x3C3], 61)
+    s.packet_ending(1, clear_packet(corrupt=1), 101)
+
+    # header bit 0 set, with a check word that matches it
+    s.packet_ending(2, clear_packet(), 553)
+    s.packet_ending(0, commit_packet(), 593)
+    s.packet_ending(1, routing_packet(2, 4, 16, 20, 16), 633)
+    s.packet_ending(3, clear_packet(bits=0x01), 673)
+
+    # Header bit 7 set and cut off by a schedule header, whose packet completes once the commit has taken effect
+    late = schedule_packet(20, [2, 0, 3, 1])
+    s.packet_ending(0, clear_packet(), 1065)
+    s.packet_ending(1, commit_packet(), 1105)
+    s.packet_ending(2, schedule_packet(21, [2, 0, 3, 1]), 1125)
+    s.packet_ending(3, [0x800 | 4 << 8 | 0x80], 1165)
+    s.packet_ending(3, late[:1], 1185)
+    s.packet_ending(3, late[1:], frame_start(2) + 16)
+
+    # clear header cut off by the header of a commit
+    s.packet_ending(1, clear_packet(), 1577)
+    s.packet_ending(0, [0x800 | 7 << 8 | 0x12], 1617)
+    s.packet_ending(2, [0x800 | 4 << 8], 1657)
+    s.packet_ending(2, commit_packet(), 1679)
+
+    # payload word in the cycle after a complete clear
+    s.packet_ending(3, clear_packet() + [0x3FF], 2103)
+    s.finish(length)
+
+    expect_status(case, s.origin, 0, 0, BAD_PACKET | TRUNCATED)
+    expect_status(case, s.origin, 1, 1, BAD_PACKET | COMMIT_PENDING)
+    expect_status(case, s.origin, 2, 2, TRUNCATED | COMMIT_PENDING)
+    expect_status(case, s.origin, 3, 3, BAD_PACKET | TRUNCATED)
+    expect_status(case, s.origin, 4, 3, TRUNCATED)
+    expect_switch(case, s.origin, [2], Tables())
+    expect_switch(case, s.origin, [3, 4], Tables().write([late]))
+    expect_packets(case, s.origin, [(101, 1, "bad packet"), (553, 2, "applied"), (673, 3, "bad packet"),
+                                    (1065, 0, "applied"), (1185, 3, "truncated"), (1577, 1, "applied"),
+                                    (1677, 2, "truncated"), (2101, 3, "applied"), (2103, 3, "truncated")])
+    expect_outcomes(case, s.origin, {"applied": 8, "bad packet": 3, "truncated": 4, "commit pending": 2})
+
+
+def clear_and_reset(case):
+    """Functional reset after a clear header has arrived and before its check word."""
+    s = case.stimulus
+    s.reset()
+    end = 402
+    traffic(case, end)
+    s.packet_ending(0, routing_packet(0, 5, 9, 9, 9, corrupt=0x200), 101)
+    sent = s.packet_ending(1, clear_packet(), end + 1)
+    s.finish(end)
+    expect_status(case, s.origin, 0, 0, BAD_PACKET)
+    origin = s.origin
+
+    # The run must end between the header's arrival and the check word's
+    def check(expected, detail):
+        epoch = next(e for e in detail.epochs if e.start_tick == origin)
+        arrivals = [c + COMPLETE_LAG for c, b, word in epoch.upstream_words if b == 1]
+        if len(arrivals) != 2 or not arrivals[0] < epoch.cycles <= arrivals[1]:
+            raise AssertionError(f"clear words of beam 1 arrive in cycles {arrivals}, run of {epoch.cycles} cycles")
+        return (f"clear presented in cycle {sent}, header arrives in cycle {arrivals[0]}, reset asserted in cycle "
+                f"{epoch.cycles - 1}, check word due in cycle {arrivals[1]}")
+    case.checks.append(check)
+
+    # The check word sent again after the reset finds no packet open
+    s.reset()
+    length = status_egress(1) + 10
+    traffic(case, length)
+    s.packet_ending(1, [0x3FF], 61)
+    s.packet_ending(1, clear_packet(), 601)
+    s.finish(length)
+    expect_status(case, s.origin, 0, 0, TRUNCATED)
+    expect_status(case, s.origin, 1, 0, 0)
+    expect_packets(case, s.origin, [(61, 1, "truncated"), (601, 1, "applied")])
+
+
+def partition_flags(case):
+    """Underrun, overrun and control overflow kept across a clear sent on the overflowed beam."""
+    s = case.stimulus
+    s.reset()
+    length = status_egress(1) + 10
+
+    # Clear words on consecutive cycles fill beam 2's queue, which then drops every second word from the seventh
+    # on. Three clears pass whole, then only headers, each cutting off the clear before it, and the clear sent
+    # later cuts off the last one.
+    for i in range(12):
+        s.put(i, 2, control(0xC00 if (i < 6) == (i % 2 == 0) else 0x3FF))
+    s.source(2, 40, broadband(case, length // 2 - 20, 600))
+    s.source(0, 0, broadband(case, 75, 600))
+    values = broadband(case, length // 2 + 10, 600)
+    s.source(1, 0, values[:100])
+    for i in range(6):
+        s.put(200 + i, 1, sample(values[100 + i]))
+    s.source(1, 206, values[106:])
+    s.source(3, 0, broadband(case, length // 2, 600))
+    s.packet_ending(3, routing_packet(2, 2, 5, 6, 7, corrupt=0x20), 101)
+    s.packet_ending(2, clear_packet(), 601)
+    s.finish(length)
+
+    switch = BAD_PACKET | TRUNCATED
+    expect_status(case, s.origin, 0, 0, [UNDERRUN | switch, OVERRUN | switch, CONTROL_OVERFLOW | switch, switch])
+    expect_status(case, s.origin, 1, 0, [UNDERRUN, OVERRUN, CONTROL_OVERFLOW, 0])
+    expect_packets(case, s.origin, [(17, 2, "applied"), (21, 2, "truncated"), (23, 2, "truncated"),
+                                    (599, 2, "truncated"), (601, 2, "applied")])
+    expect_outcomes(case, s.origin, {"applied": 4, "bad packet": 1, "truncated": 3})
+
+
+SCENARIOS = [workload, straight, groups, fullscale, packets, commit, phases, reset, pulse, clear]
 
 
 def restarted(model, lines, assertions):
