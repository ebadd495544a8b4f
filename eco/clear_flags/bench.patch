diff --git a/tb/README.rst b/tb/README.rst
index 5745fa6..3092c01 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,7 +57,8 @@ it ends is cycle 0 of the next run.
   and the egress sample one slot earlier is smaller than that eighth.
 - A status word shows configuration 0 and no packet or overflow flag while no control word has been
   sent since the release, and no underrun or overrun while the beam's source has sent exactly one
-  sample every two cycles since its first.
+  sample every two cycles since its first. A clear only removes flags, so the rule holds across clears.
+  Whether a partition flag still shows after a clear is left to the model comparison.
 - In the workload run, the least number of egress samples per 1,000 cycles over the four beams is at
   least the slot rate (500).
 
@@ -122,14 +123,42 @@ run              cycles    time (s)   scenarios
                                       wrong check word or a header bit set (completed and cut off),
                                       a clear cut off by a header, a payload word after a clear, a
                                       reset between a clear's header and its check word, and
-                                      underrun, overrun and control overflow kept across a clear sent
-                                      on the overflowed beam
+                                      underrun, overrun and control overflow reported in the marked
+                                      word of clears sent on the overflowed beam, with only the
+                                      underrun that goes on shown after it
+``flags``        19,570    0.78       partition flags cleared by the marked status word, in eleven
+                                      reset segments: clears in the cycles before and after a launch
+                                      and while a word is on its way, marked words in four consecutive
+                                      frames, events between the last word before a clear and the
+                                      marked word's arrival, in its arrival cycle, in its send cycle
+                                      (a control overflow, the only flag that a control slot can
+                                      raise at 8 multipliers) and one cycle later, clears whose own
+                                      words overflow the forwarding queue, flags kept over two
+                                      unmarked words while negative sub-band samples with bit 12 set
+                                      pass, every flag on every beam, resets while a mark waits for
+                                      its launch and while the marked word is in the partition,
+                                      followed by a clear sent during a reset, the check word of a
+                                      clear presented in each cycle from ``F - 8`` to ``F - 3``, a
+                                      second clear completing in ``F + 6`` while the word that the
+                                      first marked is on its way, with an underrun in ``F + 6`` and a
+                                      control overflow in ``F + 7`` on one beam, an overrun in every
+                                      sample slot across both clears, and resets in cycles ``t + 1``,
+                                      ``L``, ``F + 3`` and ``F + 6`` of a clear, each followed by an
+                                      overrun that status words 0 and 1 must show
 ================ ========= ========== ===============================================================
 
-Times are for Verilator with the full design and its assertions, one run at a time, and add up to 2.7
-seconds. Building the bench with the design takes about 20 seconds with four build jobs. The four-state
+Times are for Verilator with the full design and its assertions, one run at a time, and add up to about
+3.5 seconds. Building the bench with the design takes about 20 seconds with four build jobs. The four-state
 simulator takes 0.5 to 1.2 seconds a run.
 
+Two more cases, ``flags_old_partitions`` and ``flags_old_spine`` (1,883 cycles each), are for a top that
+mixes releases, a release 1.2.1 spine with release 1.2 partitions and the reverse. Their stimulus is the
+same: flags on every beam, the deliberate underrun of the interface document's probe, and clears marking
+status words 1 and 2. The model, set to the releases of the part, keeps every partition flag in status
+words 0 to 3. These cases don't run in the sign-off configurations, because they need the mixed RTL.
+``make eco-clear_flags-mixed`` builds each mixed top, with the patched RTL of one level and the released
+RTL of the other, and runs its case through the simulator hook.
+
 Partition reset pulse bench
 ---------------------------
 
@@ -180,7 +209,13 @@ checks the status word of each frame that a scenario is about, the switch's outp
 against a map of groups and guards derived from the specification, the straight-through error, and
 that the full-scale run negates sub-band samples that saturated at -32767. In the clear run it also
 checks the cycle, beam and outcome of every packet that a scenario is about, and that the reset falls
-between a clear's header and its check word. The reset run's expected words come from a model restarted
+between a clear's header and its check word. In the flags run it also checks which status words the model
+marks, the cycle of every flag event that a scenario places exactly, the full status word of each frame,
+that negative downstream samples with bit 12 set reach every partition between two unmarked words that
+must keep their flags, and that each clear of the sweep completes in cycle ``c + 6`` (odd ``c``) or
+``c + 7`` (even ``c``) and marks the first egress status word at or after ``c + 15``. In the two cases of
+mixed parts it checks that the model set to release 1.2.1 on both levels shows fewer flags in status
+words 2 and 3. The reset run's expected words come from a model restarted
 at each reset, and the generator stops if they differ from one model run through the whole file. The
 model knows functional resets only, so for a run in test mode it is given a release three lines early,
 which puts its cycle 0 on the release line as in test mode.
@@ -208,3 +243,6 @@ The clear run fails with expected files from three faulty models, whose clear re
 mismatches), also removes flags raised in its own cycle (28) or is rejected while a commit is pending
 (32). It also fails on two faulty copies of the design, in which a clear removes flags raised in its own
 cycle (28 mismatches) or does nothing while a commit is pending (32), and every other run passes on both.
+The flags run fails with 50 mismatches and the clear run with 2 on a design whose partitions keep their
+flags until reset, as releases 1.1 and 1.2 do, and each case of a mixed part fails with 8 mismatches on the
+release 1.2.1 design.
diff --git a/tb/channelizer_tb.sv b/tb/channelizer_tb.sv
index 130eaa1..b21e7f5 100644
--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -165,7 +165,8 @@ module channelizer_tb;
       return;
     end
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
-    case_dir = {"tests/cases/", test_name};
+    // Read the cases that the patched generator wrote beside the patched sources
+    case_dir = {"build/eco/clear_flags/src/tests/cases/", test_name};
     $display("case %s, clock period %0.4f ns", case_dir, period_ns);
 
     handle = $fopen({case_dir, "/info.txt"}, "r");
diff --git a/tests/unit/stream/run_tests.sh b/tests/unit/stream/run_tests.sh
index 00fe04f..b30e817 100755
--- a/tests/unit/stream/run_tests.sh
+++ b/tests/unit/stream/run_tests.sh
@@ -215,7 +215,14 @@ run_mutants() {
   expect_mutant_caught ingress_short_queue ingress.sv \
     "s/queue_count == 3'(QUEUE_DEPTH)/queue_count == 3'(QUEUE_DEPTH - 1)/" "$lists/ingress.f" "MULTIPLIERS=8"
   expect_mutant_caught ingress_no_overflow_flag ingress.sv \
-    "s/control_overflow_flag <= 1'b1/control_overflow_flag <= 1'b0/" "$lists/ingress.f" "MULTIPLIERS=4"
+    "s/control_overflow_flag <= (control_overflow_flag \&\& !flags_clear) || command_drop/control_overflow_flag <= control_overflow_flag \&\& !flags_clear/" \
+    "$lists/ingress.f" "MULTIPLIERS=4"
+  expect_mutant_caught ingress_clear_drops_event ingress.sv \
+    "s/overrun_flag <= (overrun_flag \&\& !flags_clear) || sample_drop/overrun_flag <= (overrun_flag || sample_drop) \&\& !flags_clear/" \
+    "$lists/ingress.f" "MULTIPLIERS=8"
+  expect_mutant_caught ingress_clear_ignored ingress.sv \
+    "s/underrun_flag <= (underrun_flag \&\& !flags_clear) || slot_underrun/underrun_flag <= underrun_flag || slot_underrun/" \
+    "$lists/ingress.f" "MULTIPLIERS=5"
   expect_mutant_caught subband_tx_no_frame subband_tx.sv \
     "s/subband_out_frame <= tx_frame/subband_out_frame <= 1'b0/" "$lists/ingress.f" "MULTIPLIERS=7"
   expect_mutant_caught subband_rx_status_strobe subband_rx.sv \
@@ -224,6 +231,12 @@ run_mutants() {
   expect_mutant_caught egress_early_status egress.sv \
     "s/assign status_send = control_slot \&\& status_pending/assign status_send = control_slot \&\& (status_pending || status_strobe)/" \
     "$lists/egress.f" "MULTIPLIERS=6"
+  expect_mutant_caught egress_clear_unmarked egress.sv \
+    "s/assign flags_clear = status_send \&\& status_held\[12\]/assign flags_clear = status_send/" "$lists/egress.f" \
+    "MULTIPLIERS=7"
+  expect_mutant_caught egress_clear_on_sample_bit egress.sv \
+    "s/assign flags_clear = status_send \&\& status_held\[12\]/assign flags_clear = status_send \&\& status_held[12] || status_word[12] \&\& !status_strobe/" \
+    "$lists/egress.f" "MULTIPLIERS=8"
   expect_mutant_caught egress_no_underrun egress.sv \
     "s/status_held\[9\] || underrun_flag/status_held[9]/" "$lists/egress.f" "MULTIPLIERS=8"
   expect_mutant_caught sram_assert_in_scan sram_2p_256x32.sv \
diff --git a/tests/unit/stream/tb_egress.sv b/tests/unit/stream/tb_egress.sv
index fd3912c..e3a020a 100644
--- a/tests/unit/stream/tb_egress.sv
+++ b/tests/unit/stream/tb_egress.sv
@@ -19,7 +19,8 @@ module tb;
   logic        rx_frame;
   logic [15:0] rx_data;
   logic        status_strobe;
-  logic [11:0] status_word;
+  logic [12:0] status_word;
+  logic        flags_clear;
   logic        beam_out_valid;
   logic        beam_out_control;
   logic [11:0] beam_out_data;
@@ -28,6 +29,7 @@ module tb;
   int model_cycle = 0;
   int status_sent = 0;
   int status_seen = 0;
+  int marked_sent = 0;
 
   always #5 clk = !clk;
 
@@ -56,6 +58,7 @@ module tb;
     .underrun_flag        (underrun_flag),
     .overrun_flag         (overrun_flag),
     .control_overflow_flag(control_overflow_flag),
+    .flags_clear          (flags_clear),
     .beam_out_valid       (beam_out_valid),
     .beam_out_control     (beam_out_control),
     .beam_out_data        (beam_out_data)
@@ -96,13 +99,16 @@ module tb;
     if (!rst_n) begin
       reset_model();
       model_cycle = 0;
+      if (flags_clear !== 1'b0) begin
+        fail($sformatf("flags_clear %b in reset", flags_clear));
+      end
     end
 
     if ({rx_strobe, status_strobe, rx_frame, rx_data} !== {expect_rx[18] && !expect_rx[17],
                                                              expect_rx[18] && expect_rx[17], expect_rx[16:0]}) begin
       fail($sformatf("cycle %0d: receive outputs %b %b %b %h", model_cycle, rx_strobe, status_strobe, rx_frame, rx_data));
     end
-    if (status_strobe && status_word !== 12'(expect_rx[11:0])) begin
+    if (status_strobe && status_word !== 13'(expect_rx[12:0])) begin
       fail($sformatf("cycle %0d: status word %h", model_cycle, status_word));
     end
     if ({beam_out_valid, beam_out_control, beam_out_data} !== expect_out) begin
@@ -126,6 +132,14 @@ module tb;
       status_here = expect_rx[18] && expect_rx[17];
       send = !slot && pending;
 
+      // The flags clear in the cycle that sends a marked word, never on bit 12 of a sample
+      if (flags_clear !== (send && held[12])) begin
+        fail($sformatf("cycle %0d: flags_clear %b, expected %b", model_cycle, flags_clear, send && held[12]));
+      end
+      if (send && held[12]) begin
+        marked_sent++;
+      end
+
       // Output register takes a sample or the held status word
       if (slot) begin
         expect_out = {1'b1, 1'b0, egress_data};
@@ -138,7 +152,7 @@ module tb;
       // First control slot after the cycle in which the input register holds the status word
       if (status_here) begin
         pending = 1'b1;
-        held = int'(expect_rx[11:0]);
+        held = int'(expect_rx[12:0]);
         status_cycle = model_cycle;
         send_cycle = -1;
         for (int c = model_cycle + 1; send_cycle < 0; c++) begin
@@ -197,6 +211,18 @@ module tb;
       end
     end
 
+    // Marked and unmarked status words among samples with bit 12 set
+    start_run("marked status words");
+    for (int c = 0; c < 600; c++) begin
+      if (c % 61 == 7) begin
+        drive_cycle(1'b1, 1'b1, int'({1'(c % 3 != 0), 12'($urandom)}));
+      end else if (c % 5 == 2) begin
+        drive_cycle(1'b0, 1'b1, 'h1000);
+      end else begin
+        drive_cycle(1'b1, 1'b0, 'h1000 | $urandom);
+      end
+    end
+
     // Status words with flags set by the switch and by the partition
     start_run("random status words, flags and idle inputs, reset in mid-traffic");
     for (int c = 0; c < 3000; c++) begin
@@ -225,6 +251,10 @@ module tb;
     if (status_sent == 0 || status_seen != status_sent) begin
       fail("status words lost or extra control words on egress");
     end
+    $display("egress M=%0d: %0d marked status words sent", MULTIPLIERS, marked_sent);
+    if (marked_sent == 0) begin
+      fail("no marked status word sent");
+    end
     if (errors != 0) begin
       $fatal(1, "egress M=%0d: FAIL with %0d errors", MULTIPLIERS, errors);
     end
diff --git a/tests/unit/stream/tb_ingress.sv b/tests/unit/stream/tb_ingress.sv
index 1e793e0..3eaa118 100644
--- a/tests/unit/stream/tb_ingress.sv
+++ b/tests/unit/stream/tb_ingress.sv
@@ -21,6 +21,7 @@ module tb;
   logic        control_ready;
   logic [11:0] control_word;
   logic        control_pop;
+  logic        flags_clear = 1'b0;
   logic        underrun_flag;
   logic        overrun_flag;
   logic        control_overflow_flag;
@@ -35,6 +36,8 @@ module tb;
   bit bad_source = 1'b0;
   int first_overflow;
   int flagged_exact_runs = 0;
+  int cleared [3];
+  int kept [3];
 
   always #5 clk = !clk;
 
@@ -51,6 +54,7 @@ module tb;
     .control_ready        (control_ready),
     .control_word         (control_word),
     .control_pop          (control_pop),
+    .flags_clear          (flags_clear),
     .underrun_flag        (underrun_flag),
     .overrun_flag         (overrun_flag),
     .control_overflow_flag(control_overflow_flag)
@@ -147,6 +151,16 @@ module tb;
     if (rst_n) begin
       slot = phase + MULTIPLIERS >= 16;
 
+      // A clear removes the flags held now, and an event in the same cycle stands
+      if (flags_clear) begin
+        cleared[0] += int'(expect_underrun);
+        cleared[1] += int'(expect_overrun);
+        cleared[2] += int'(expect_overflow);
+        expect_underrun = 1'b0;
+        expect_overrun = 1'b0;
+        expect_overflow = 1'b0;
+      end
+
       // Sample slot takes from the buffer
       skip = UNEVEN && slot && buffer.size() != 0 && !skip_done;
       take = slot && buffer.size() != 0 && !skip;
@@ -155,12 +169,14 @@ module tb;
       end
       if (slot && buffer.size() == 0 && started) begin
         expect_underrun = 1'b1;
+        kept[0] += int'(flags_clear);
       end
 
       // Sample at the pin register enters the buffer
       if (pin_valid && !pin_control) begin
         if (buffer.size() == BUFFER_DEPTH) begin
           expect_overrun = 1'b1;
+          kept[1] += int'(flags_clear);
         end else begin
           buffer.push_back(pin_data);
         end
@@ -187,6 +203,7 @@ module tb;
       if (pin_valid && pin_control) begin
         if (queue.size() == QUEUE_DEPTH) begin
           expect_overflow = 1'b1;
+          kept[2] += int'(flags_clear);
         end else begin
           queue.push_back(pin_data);
         end
@@ -365,6 +382,32 @@ module tb;
       end
     end
 
+    // Bursts of samples, control words and gaps while the flags are cleared at random
+    for (int run = 0; run < 3; run++) begin
+      start_run($sformatf("flags cleared in traffic %0d", run));
+      for (int c = 0; c < 900; c++) begin
+        int part;
+
+        part = (c / 30 + run) % 3;
+        flags_clear = $urandom_range(3) == 0;
+        if (part == 0) begin
+          drive(1'b1, 1'b0, $urandom);
+        end else if (part == 1) begin
+          drive(1'b1, 1'b1, $urandom);
+        end else begin
+          drive(1'b0, 1'b0, 0);
+        end
+      end
+      flags_clear = 1'b0;
+    end
+    $display("ingress M=%0d: clears of a set underrun, overrun, overflow flag %0d %0d %0d, events in a clearing cycle %0d %0d %0d",
+             MULTIPLIERS, cleared[0], cleared[1], cleared[2], kept[0], kept[1], kept[2]);
+    for (int f = 0; f < 3; f++) begin
+      if (cleared[f] == 0 || kept[f] == 0) begin
+        fail($sformatf("flag %0d: no clear of a set flag or no event in a clearing cycle", f));
+      end
+    end
+
     if (errors != 0) begin
       $fatal(1, "ingress M=%0d: FAIL with %0d errors in %0d cycles, %0d exact-rate runs raised a flag", MULTIPLIERS,
              errors, checked_cycles, flagged_exact_runs);
diff --git a/tests/unit/switch/run_tests.sh b/tests/unit/switch/run_tests.sh
index 67c9fa8..c92f790 100755
--- a/tests/unit/switch/run_tests.sh
+++ b/tests/unit/switch/run_tests.sh
@@ -206,8 +206,17 @@ run_mutants() {
     "s/assign rejected = commit_pending \&\& (commit_request || table_request);/assign rejected = commit_pending \&\& (commit_request || table_request || (bad_packet != 4'd0));/" \
     "$lists/parser.f" "tb_parser: FAIL"
   expect_mutant_caught launch_cycle_flag_included config_tables.sv \
-    "s/status_launch_word <= {3'd0, pending_flag, truncated_flag, bad_flag, configuration};/status_launch_word <= {3'd0, pending_flag || rejected, truncated_flag, bad_flag, configuration};/" \
+    "s/status_launch_word <= {clear_mark, 3'd0, pending_flag, truncated_flag, bad_flag, configuration};/status_launch_word <= {clear_mark, 3'd0, pending_flag || rejected, truncated_flag, bad_flag, configuration};/" \
     "$lists/parser.f" "tb_parser: FAIL"
+  expect_mutant_caught mark_one_cycle config_tables.sv \
+    "s/clear_mark <= flag_clear || (clear_mark \&\& !status_launch);/clear_mark <= flag_clear;/" "$lists/parser.f" \
+    "tb_parser: FAIL"
+  expect_mutant_caught mark_kept config_tables.sv \
+    "s/clear_mark <= flag_clear || (clear_mark \&\& !status_launch);/clear_mark <= flag_clear || clear_mark;/" \
+    "$lists/parser.f" "tb_parser: FAIL"
+  expect_mutant_caught mark_in_launch_cycle config_tables.sv \
+    "s/status_launch_word <= {clear_mark, /status_launch_word <= {clear_mark || flag_clear, /" "$lists/parser.f" \
+    "tb_parser: FAIL" "MULTIPLIERS=5"
   expect_mutant_caught unknown_opcode_opens_packet config_parser.sv \
     "s/packet_open <= opcode_known;/packet_open <= 1'b1;/" "$lists/parser.f" "tb_parser: FAIL"
   expect_mutant_caught frame_start_in_block_1 config_tables.sv \
diff --git a/tests/unit/switch/tb_parser.sv b/tests/unit/switch/tb_parser.sv
index 184f93c..8abab74 100644
--- a/tests/unit/switch/tb_parser.sv
+++ b/tests/unit/switch/tb_parser.sv
@@ -30,6 +30,7 @@ module tb #(
   logic [3:0]  schedule_write;
   logic [3:0]  routing_write;
   logic [3:0]  commit;
+  logic [3:0]  clear;
   logic [3:0][4:0] entry_index;
   logic [3:0][9:0] entry_first;
   logic [3:0][4:0] entry_second;
@@ -38,7 +39,7 @@ module tb #(
   logic [31:0][7:0]  active_schedule;
   logic [31:0][15:0] active_routing;
   logic        status_valid;
-  logic [11:0] status_word;
+  logic [12:0] status_word;
 
   slot_generator #(
     .MULTIPLIERS(MULTIPLIERS)
@@ -61,6 +62,7 @@ module tb #(
       .schedule_write(schedule_write[b]),
       .routing_write (routing_write[b]),
       .commit        (commit[b]),
+      .clear         (clear[b]),
       .entry_index   (entry_index[b]),
       .entry_first   (entry_first[b]),
       .entry_second  (entry_second[b]),
@@ -79,6 +81,7 @@ module tb #(
     .schedule_write (schedule_write),
     .routing_write  (routing_write),
     .commit         (commit),
+    .clear          (clear),
     .entry_index    (entry_index),
     .entry_first    (entry_first),
     .entry_second   (entry_second),
@@ -104,7 +107,7 @@ module tb #(
   int errors = 0;
   int checks = 0;
   string scenario;
-  logic [11:0] status_words [int];
+  logic [12:0] status_words [int];
   int status_count;
   int frames_seen;
   bit corrupt;
@@ -166,6 +169,11 @@ module tb #(
     seal(words);
   endfunction
 
+  function automatic void clear_packet(ref logic [11:0] words[$]);
+    words = '{{1'b1, 3'd4, 8'd0}};
+    seal(words);
+  endfunction
+
   // Queue words so that the last one is in the receive register in cycle LAST, two cycles apart
   // The packet then completes in cycle LAST + 1.
   task automatic send(int last, int beam, logic [11:0] words[$]);
@@ -205,15 +213,16 @@ module tb #(
     cycle = 0;
   endtask
 
-  // Check the status word that follows frame start J
-  task automatic check_status(int j, int configuration, bit bad, bit cut, bit pending);
+  // Check the status word that follows frame start J, with the clear mark in bit 12
+  task automatic check_status(int j, int configuration, bit bad, bit cut, bit pending, bit mark = 1'b0);
     wait_cycle(status_cycle(j) + 1);
     checks++;
     if (!status_words.exists(j)) begin
       $error("%s: no status word %0d by cycle %0d", scenario, j, cycle);
       errors++;
     end else begin
-      check($sformatf("status word %0d", j), 32'(status_words[j]), {20'd0, 3'd0, pending, cut, bad, 6'(configuration)});
+      check($sformatf("status word %0d", j), 32'(status_words[j]),
+          {19'd0, mark, 3'd0, pending, cut, bad, 6'(configuration)});
     end
   endtask
 
@@ -377,14 +386,14 @@ module tb #(
     check_status(0, 0, 1'b1, 1'b1, 1'b0);
 
     restart("unknown_headers");
-    words = '{{1'b1, 3'd0, 8'd0}, {1'b1, 3'd4, 8'd0}, {1'b1, 3'd5, 8'd0}, {1'b1, 3'd6, 8'd0}, {1'b1, 3'd7, 8'd0}};
+    words = '{{1'b1, 3'd0, 8'd0}, {1'b1, 3'd5, 8'd0}, {1'b1, 3'd6, 8'd0}, {1'b1, 3'd7, 8'd0}};
     send(f0 - 301, 3, words);
     commit_packet(words);
     send(f0 - 101, 3, words);
     check_status(0, 1, 1'b1, 1'b0, 1'b0);
 
     restart("unknown_header_payload");
-    words = '{{1'b1, 3'd4, 8'd0}, 12'h012};
+    words = '{{1'b1, 3'd6, 8'd0}, 12'h012};
     send(f0 - 301, 2, words);
     check_status(0, 0, 1'b1, 1'b1, 1'b0);
 
@@ -473,6 +482,40 @@ module tb #(
     check("routing 1.3 written with the commit", 32'(active_routing[11]), {16'd0, 5'd1, 5'd2, 6'd2});
     check_status(1, 1, 1'b0, 1'b0, 1'b0);
 
+    // A clear marks the first status word launched after it, and clears the flags set before its own cycle
+    restart("clear_mark");
+    schedule_packet(words, 6, 8'b00_00_10_11);
+    send(f0 - 201, 1, words);
+    clear_packet(words);
+    send(f0 - 101, 2, words);
+    events.push_back('{f0 - 101, 3, 12'h001});
+    check_status(0, 0, 1'b0, 1'b1, 1'b0, 1'b1);
+    check_status(1, 0, 1'b0, 1'b1, 1'b0);
+
+    // A clear that completes in a launch cycle marks the next word, and two clears before a launch make one mark
+    restart("clear_in_launch");
+    events.push_back('{f0 - 301, 0, 12'h002});
+    clear_packet(words);
+    send(launch(0) - 1, 1, words);
+    check_status(0, 0, 1'b0, 1'b1, 1'b0);
+    check_status(1, 0, 1'b0, 1'b0, 1'b0, 1'b1);
+    clear_packet(words);
+    send(launch(1) + 1, 0, words);
+    send(launch(1) + 41, 3, words);
+    check_status(2, 0, 1'b0, 1'b0, 1'b0, 1'b1);
+    check_status(3, 0, 1'b0, 1'b0, 1'b0);
+
+    // A clear cut off by a header, or with a wrong check word, marks nothing
+    restart("clear_refused");
+    clear_packet(words);
+    send(f0 - 201, 2, words);
+    words[1][3] = !words[1][3];
+    send(launch(0) + 41, 1, words);
+    events.push_back('{launch(0) + 81, 3, {1'b1, 3'd4, 8'd0}});
+    events.push_back('{launch(0) + 83, 3, {1'b1, 3'd3, 8'd0}});
+    check_status(0, 0, 1'b0, 1'b0, 1'b0, 1'b1);
+    check_status(1, 0, 1'b1, 1'b1, 1'b0);
+
     if (errors == 0) begin
       $display("tb_parser: PASS (%0d multipliers, %0d checks)", MULTIPLIERS, checks);
     end else begin
