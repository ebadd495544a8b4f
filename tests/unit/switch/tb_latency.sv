// Switch latency testbench

`timescale 1ns / 1ps

module tb #(
  parameter int MULTIPLIERS = 8
);

  localparam real PERIOD = 7.2727;
  // Read-side frame starts are the spine's slots 160 + 256 j.
  localparam int FIRST_FRAME_SLOT = 160;
  localparam int FRAME_SLOTS = 256;
  localparam int FRAMES = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  ingress_valid = 4'd0;
  logic [3:0]  ingress_control = 4'd0;
  logic [47:0] ingress_data = 48'd0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [3:0]  egress_valid;
  wire  [3:0]  egress_control;
  wire  [47:0] egress_data;
  wire  [7:0]  scan_out;

  channelizer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_control(ingress_control),
    .ingress_data   (ingress_data),
    .egress_valid   (egress_valid),
    .egress_control (egress_control),
    .egress_data    (egress_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the spine and the partitions at MULTIPLIERS
  // Hierarchical defparams are beyond Verilator, so its runs keep the default count. The slot count check below
  // fails any run in which the override did not take.
`ifndef VERILATOR
  defparam dut.u_slot_generator.MULTIPLIERS = MULTIPLIERS;
  defparam dut.u_beam_nw.MULTIPLIERS = MULTIPLIERS;
  defparam dut.u_beam_ne.MULTIPLIERS = MULTIPLIERS;
  defparam dut.u_beam_sw.MULTIPLIERS = MULTIPLIERS;
  defparam dut.u_beam_se.MULTIPLIERS = MULTIPLIERS;
`endif

  always #(PERIOD / 2.0) clk = !clk;

  // Control words to send: cycle, beam, word
  typedef struct {
    int           cycle;
    int           beam;
    logic [11:0]  word;
  } control_event;

  control_event events[$];
  int cycle = -100;
  int errors = 0;
  int status_seen [4];
  int lookup_shift;
  int spine_slots;
  logic [5:0] expected_configuration [int];
  int commit_cycles [int];
  int commits_seen;
  int configuration [FRAMES];
  string phase;
  string commits_placed;

  // Slot timing, as the slot generators make it
  function automatic bit sample_cycle(int c);
    return ((c * MULTIPLIERS) % 16) + MULTIPLIERS >= 16;
  endfunction

  function automatic int slot_cycle(int slot);
    return (16 * (slot + 1) + MULTIPLIERS - 1) / MULTIPLIERS - 1;
  endfunction

  function automatic int frame_start(int j);
    return slot_cycle(FIRST_FRAME_SLOT + FRAME_SLOTS * j);
  endfunction

  function automatic int next_control(int c);
    while (sample_cycle(c)) begin
      c++;
    end
    return c;
  endfunction

  // Egress cycle of the status word of frame J
  // Launch in the control slot after the frame start, five cycles to the partition's input register, its next
  // control slot, then the partition's output register and the egress station.
  function automatic int status_egress(int j);
    return next_control(next_control(frame_start(j) + 1) + 6) + 2;
  endfunction

  // Samples go in the cycle before each sample slot, at the slot rate, and control words in the other cycles.
  function automatic bit control_cycle(int c);
    return (c >= 0) && !sample_cycle(c + 1);
  endfunction

  // Cycle in which a packet completes whose check word is presented in cycle C
  // The partition sends it in the first control slot from C + 3 on, and the parser completes it three cycles
  // later.
  function automatic int completion(int c);
    return next_control(c + 3) + 3;
  endfunction

  // First cycle from C on that can present the last word of a packet of COUNT words, two cycles apart
  function automatic int packet_cycle(int c, int count);
    bit fits;
    fits = 1'b0;
    while (!fits) begin
      fits = 1'b1;
      for (int i = 0; i < count; i++) begin
        fits = fits && control_cycle(c - 2 * i);
      end
      if (!fits) begin
        c++;
      end
    end
    return c;
  endfunction

  // Check-word cycle of a commit that completes in cycle TARGET, or -1 when no control slot reaches it
  function automatic int commit_cycle(int target);
    for (int c = target - 12; c <= target - 5; c++) begin
      if (control_cycle(c) && control_cycle(c - 2) && completion(c) == target) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Count one clock edge
  task automatic advance(int edges);
    repeat (edges) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  endtask

  // Release rst_n and count cycles from the first normal load
  // The synchronizer samples the release at the next edge; registers load normally three edges later.
  task automatic release_reset();
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    cycle = 0;
  endtask

  // Append a packet whose check word is presented in cycle LAST on BEAM, one word every two cycles
  task automatic add_packet(int last, int beam, logic [11:0] words[$]);
    logic [10:0] sum;
    int count;
    sum = 11'd0;
    foreach (words[i]) begin
      sum = sum ^ words[i][10:0];
    end
    words.push_back({1'b0, ~sum});
    count = words.size();
    foreach (words[i]) begin
      if (!control_cycle(last - 2 * (count - 1 - i))) begin
        $error("%s: packet word in cycle %0d would displace a sample", phase, last - 2 * (count - 1 - i));
        errors++;
      end
      events.push_back('{last - 2 * (count - 1 - i), beam, words[i]});
    end
  endtask

  // Place a commit that completes OFFSET cycles after a frame start, from frame FIRST on
  // Returns the frame at which it applies, or FIRST when no control slot reaches that cycle in any frame.
  task automatic place_commit(int offset, int beam, int first, output int applied);
    logic [11:0] words[$];
    int c;
    int target;
    applied = first;
    for (int j = first; j < FRAMES - 1; j++) begin
      target = frame_start(j) + offset;
      c = commit_cycle(target);
      if (c >= 0) begin
        words = '{{1'b1, 3'd3, 8'd0}};
        add_packet(c, beam, words);
        commit_cycles[target] = beam;
        applied = j;
        while (frame_start(applied) <= target + 1) begin
          applied++;
        end
        for (int f = applied; f < FRAMES; f++) begin
          configuration[f]++;
        end
        commits_placed = $sformatf("%s F%0s%0d (frame %0d, applied at %0d)", commits_placed,
            offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, j, applied);
        return;
      end
    end
    for (int j = 0; j < FRAMES; j++) begin
      if (commit_cycle(frame_start(j) + offset) >= 0) begin
        $error("%s: commit at frame start offset %0d fits frame %0d but not from frame %0d on", phase, offset, j, first);
        errors++;
        return;
      end
    end
    $display("tb_latency: no control slot completes a commit at frame start offset %0d at %0d multipliers", offset,
        MULTIPLIERS);
  endtask

  // Check the status words of one phase
  task automatic check_phase();
    if (commits_seen != commit_cycles.num()) begin
      $error("%s: %0d commits completed, %0d planned", phase, commits_seen, commit_cycles.num());
      errors++;
    end
    commits_seen = 0;
    for (int b = 0; b < 4; b++) begin
      if (status_seen[b] != FRAMES) begin
        $error("%s: beam %0d: %0d status words, expected %0d", phase, b, status_seen[b], FRAMES);
        errors++;
      end
      status_seen[b] = 0;
    end
    $display("tb_latency: %s done, %0d errors so far", phase, errors);
  endtask

  // Drive the ingress ports
  always @(posedge clk) begin
    #1;
    ingress_valid = 4'd0;
    ingress_control = 4'd0;
    ingress_data = 48'd0;
    for (int b = 0; b < 4; b++) begin
      if (cycle >= 0 && sample_cycle(cycle + 1)) begin
        ingress_valid[b] = 1'b1;
        ingress_data[12 * b +: 12] = 12'($urandom_range(0, 4094)) - 12'd2047;
      end
    end
    foreach (events[i]) begin
      if (events[i].cycle == cycle) begin
        ingress_valid[events[i].beam] = 1'b1;
        ingress_control[events[i].beam] = 1'b1;
        ingress_data[12 * events[i].beam +: 12] = events[i].word;
      end
    end
  end

  // Count the spine's sample slots in the first 16 cycles
  always @(negedge clk) begin
    if (rst_n && cycle >= 0 && cycle < 16 && dut.sample_slot === 1'b1) begin
      spine_slots++;
    end
  end

  // Check that each commit completes in its planned cycle
  always @(negedge clk) begin
    if (rst_n && cycle >= 0 && dut.commit != 4'd0) begin
      if (commit_cycles.exists(cycle) && dut.commit == 4'b0001 << commit_cycles[cycle]) begin
        commits_seen++;
      end else begin
        $error("%s: commit %04b completes in cycle %0d, none planned", phase, dut.commit, cycle);
        errors++;
      end
    end
  end

  // Check every egress control word against the frame timing and the configuration number
  always @(negedge clk) begin
    if (cycle >= 0 && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (egress_valid[b] && egress_control[b]) begin
          if (!expected_configuration.exists(cycle - lookup_shift)) begin
            $error("%s: beam %0d: status word in cycle %0d, none expected", phase, b, cycle);
            errors++;
          end else if (egress_data[12 * b +: 12] != {6'd0, expected_configuration[cycle - lookup_shift]}) begin
            $error("%s: beam %0d: status %03h in cycle %0d, expected configuration %0d and no flag", phase, b,
                egress_data[12 * b +: 12], cycle, expected_configuration[cycle - lookup_shift]);
            errors++;
          end else begin
            status_seen[b]++;
          end
        end
      end
    end
  end

  initial begin
    logic [11:0] words[$];
    int applied;
    lookup_shift = $test$plusargs("bad_expectation") ? 1 : 0;

    // Power up in test mode, where rst_n resets both levels directly, so that no register is unknown at the
    // first edge, then reset through the synchronizer
    // With +functional_power_up the design powers up in functional mode and every register is unknown until
    // the synchronized reset reaches it.
    phase = "power-up";
    if ($test$plusargs("functional_power_up")) begin
      test_mode = 1'b0;
    end
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 test_mode = 1'b0;
    repeat (3) @(posedge clk);

    // Swap banks 0 and 1 at position 4 and give output 2 an odd shift
    words = '{{1'b1, 3'd1, 8'd4}, {4'd0, 8'b11_10_00_01}};
    add_packet(packet_cycle(frame_start(0) + 100, 3), 0, words);
    words = '{{1'b1, 3'd2, 3'd0, 2'd2, 3'd0}, {2'd0, 5'd3, 5'd31}, {7'd0, 5'd0}};
    add_packet(packet_cycle(frame_start(0) + 200, 4), 3, words);

    // Commits that complete two cycles, one cycle and no cycle before a frame start, each after the last applied
    commits_placed = "";
    place_commit(-2, 2, 1, applied);
    place_commit(-1, 1, applied + 1, applied);
    place_commit(0, 2, applied + 1, applied);
    for (int f = 0; f < FRAMES; f++) begin
      expected_configuration[status_egress(f)] = 6'(configuration[f]);
    end
    $display("tb_latency: %0d multipliers, commits at%s", MULTIPLIERS, commits_placed);

    phase = "first release";
    $display("tb_latency: %s", phase);
    spine_slots = 0;
    release_reset();
    advance(status_egress(FRAMES - 1) + 20);
    if (spine_slots != MULTIPLIERS) begin
      $error("%s: the spine has %0d sample slots in 16 cycles, expected %0d", phase, spine_slots, MULTIPLIERS);
      errors++;
    end
    check_phase();

    // Reset in mid-traffic with a packet open; the packet is dropped and no flag is raised
    phase = "reset in traffic";
    $display("tb_latency: %s", phase);
    events.delete();
    expected_configuration.delete();
    commit_cycles.delete();
    words = '{{1'b1, 3'd1, 8'd7}};
    events.push_back('{packet_cycle(cycle + 2, 1), 3, words[0]});
    advance(16);
    #1 rst_n = 1'b0;
    cycle = -100;
    events.delete();
    repeat (5) @(posedge clk);

    // Commit in the first control cycles after the release, applied at frame start 0
    words = '{{1'b1, 3'd3, 8'd0}};
    add_packet(packet_cycle(2, 2), 3, words);
    commit_cycles[completion(packet_cycle(2, 2))] = 3;
    for (int f = 0; f < FRAMES; f++) begin
      expected_configuration[status_egress(f)] = 6'd1;
    end
    release_reset();
    advance(status_egress(FRAMES - 1) + 20);
    check_phase();

    if (errors == 0) begin
      $display("tb_latency: PASS (%0d multipliers, %0d status words per beam in each of two releases, first in cycle %0d)",
          MULTIPLIERS, FRAMES, status_egress(0) + lookup_shift);
    end else begin
      $error("tb_latency: FAIL (%0d multipliers, %0d errors)", MULTIPLIERS, errors);
    end
    $finish;
  end

endmodule
