// Packet parser and table testbench

`timescale 1ns / 1ps

module tb #(
  parameter int MULTIPLIERS = 8
);

  localparam real PERIOD = 7.2727;
  // Read-side frame starts are the slots 160 + 256 j.
  localparam int FIRST_FRAME_SLOT = 160;
  localparam int FRAME_SLOTS = 256;
  // The status word leaves the tables two cycles after its launch in the control slot after the frame start.
  localparam int STATUS_LAG = 2;

  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;
  // Groups as the tables hold them: first destination, last destination, shift
  localparam logic [15:0] FULL_GROUP = {5'd0, 5'd31, 6'd0};
  localparam logic [15:0] EMPTY_GROUP = {5'd31, 5'd0, -6'd31};

  logic        clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        sample_slot;
  logic        control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        page;
  logic [3:0]  word_valid;
  logic [3:0][11:0] word;
  logic [3:0]  schedule_write;
  logic [3:0]  routing_write;
  logic [3:0]  commit;
  logic [3:0]  clear;
  logic [3:0][4:0] entry_index;
  logic [3:0][9:0] entry_first;
  logic [3:0][4:0] entry_second;
  logic [3:0]  bad_packet;
  logic [3:0]  truncated;
  logic [31:0][7:0]  active_schedule;
  logic [31:0][15:0] active_routing;
  logic        status_valid;
  logic [12:0] status_word;

  slot_generator #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_slot_generator (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_slot (sample_slot),
    .control_slot(control_slot),
    .position    (position),
    .block       (block),
    .page        (page)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_parser
    config_parser u_config_parser (
      .clk           (clk),
      .reset_n       (reset_n),
      .word_valid    (word_valid[b]),
      .word          (word[b]),
      .schedule_write(schedule_write[b]),
      .routing_write (routing_write[b]),
      .commit        (commit[b]),
      .clear         (clear[b]),
      .entry_index   (entry_index[b]),
      .entry_first   (entry_first[b]),
      .entry_second  (entry_second[b]),
      .bad_packet    (bad_packet[b]),
      .truncated     (truncated[b])
    );
  end

  config_tables u_config_tables (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .sample_slot    (sample_slot),
    .position       (position),
    .block          (block),
    .schedule_write (schedule_write),
    .routing_write  (routing_write),
    .commit         (commit),
    .clear          (clear),
    .entry_index    (entry_index),
    .entry_first    (entry_first),
    .entry_second   (entry_second),
    .bad_packet     (bad_packet),
    .truncated      (truncated),
    .active_schedule(active_schedule),
    .active_routing (active_routing),
    .status_valid   (status_valid),
    .status_word    (status_word)
  );

  always #(PERIOD / 2.0) clk = !clk;

  // Words in the receive registers: cycle, beam, word
  typedef struct {
    int          cycle;
    int          beam;
    logic [11:0] word;
  } word_event;

  word_event events[$];
  int cycle = -10;
  int errors = 0;
  int checks = 0;
  string scenario;
  logic [12:0] status_words [int];
  int status_count;
  int frames_seen;
  bit corrupt;

  // Slot timing, as the slot generator makes it
  function automatic bit sample_cycle(int c);
    return ((c * MULTIPLIERS) % 16) + MULTIPLIERS >= 16;
  endfunction

  function automatic int slot_cycle(int slot);
    return (16 * (slot + 1) + MULTIPLIERS - 1) / MULTIPLIERS - 1;
  endfunction

  function automatic int frame_start(int j);
    return slot_cycle(FIRST_FRAME_SLOT + FRAME_SLOTS * j);
  endfunction

  // Cycle after the last sample slot before frame start J, the last in which reads use the old tables
  function automatic int before_frame(int j);
    return slot_cycle(FIRST_FRAME_SLOT + FRAME_SLOTS * j - 1) + 1;
  endfunction

  function automatic int launch(int j);
    int c;
    c = frame_start(j) + 1;
    while (sample_cycle(c)) begin
      c++;
    end
    return c;
  endfunction

  function automatic int status_cycle(int j);
    return launch(j) + STATUS_LAG;
  endfunction

  // Packet words, with the check word appended
  function automatic void seal(ref logic [11:0] words[$]);
    logic [10:0] sum;
    sum = 11'd0;
    foreach (words[i]) begin
      sum = sum ^ words[i][10:0];
    end
    words.push_back({1'b0, ~sum});
  endfunction

  function automatic void schedule_packet(ref logic [11:0] words[$], input int k, input logic [7:0] banks);
    words = '{{1'b1, 3'd1, 3'd0, 5'(k)}, {4'd0, banks}};
    seal(words);
  endfunction

  function automatic void routing_packet(ref logic [11:0] words[$], input int output_index, input int group,
      input int first, input int last, input int source);
    words = '{{1'b1, 3'd2, 3'd0, 2'(output_index), 3'(group)}, {2'd0, 5'(first), 5'(last)}, {7'd0, 5'(source)}};
    seal(words);
  endfunction

  function automatic void commit_packet(ref logic [11:0] words[$]);
    words = '{{1'b1, 3'd3, 8'd0}};
    seal(words);
  endfunction

  function automatic void clear_packet(ref logic [11:0] words[$]);
    words = '{{1'b1, 3'd4, 8'd0}};
    seal(words);
  endfunction

  // Queue words so that the last one is in the receive register in cycle LAST, two cycles apart
  // The packet then completes in cycle LAST + 1.
  task automatic send(int last, int beam, logic [11:0] words[$]);
    foreach (words[i]) begin
      events.push_back('{last - 2 * (words.size() - 1 - i), beam, words[i]});
    end
  endtask

  task automatic check(string what, logic [31:0] value, logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      $error("%s: %s is %0h, expected %0h", scenario, what, value, expected);
      errors++;
    end
  endtask

  // Return in the middle of cycle TARGET
  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Reset the unit and start counting cycles from the release
  task automatic restart(string name);
    scenario = name;
    $display("tb_parser: scenario %s", name);
    events.delete();
    @(negedge clk);
    reset_n = 1'b0;
    cycle = -10;
    status_words.delete();
    status_count = 0;
    frames_seen = 0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    cycle = 0;
  endtask

  // Check the status word that follows frame start J, with the clear mark in bit 12
  task automatic check_status(int j, int configuration, bit bad, bit cut, bit pending, bit mark = 1'b0);
    wait_cycle(status_cycle(j) + 1);
    checks++;
    if (!status_words.exists(j)) begin
      $error("%s: no status word %0d by cycle %0d", scenario, j, cycle);
      errors++;
    end else begin
      check($sformatf("status word %0d", j), 32'(status_words[j]),
          {19'd0, mark, 3'd0, pending, cut, bad, 6'(configuration)});
    end
  endtask

  // Count cycles from the release; cycle C lasts from the edge that ends cycle C - 1
  always @(posedge clk) begin
    if (reset_n) begin
      cycle <= cycle + 1;
    end
  end

  // Present the words after each edge, as the receive registers do
  always @(posedge clk) begin
    #1;
    word_valid = 4'd0;
    word = '0;
    foreach (events[i]) begin
      if (events[i].cycle == cycle) begin
        word_valid[events[i].beam] = 1'b1;
        word[events[i].beam] = events[i].word;
        if (corrupt) begin
          word[events[i].beam][0] = !events[i].word[0];
        end
      end
    end
  end

  // Check that frame starts fall in slots 160 + 256 j and that one status word follows each, from frame 0 on
  always @(negedge clk) begin
    if (reset_n && cycle >= 0) begin
      if (sample_slot && position == 5'd0 && block == 3'd5) begin
        checks++;
        if (cycle != frame_start(frames_seen)) begin
          $error("%s: frame start in cycle %0d, expected %0d", scenario, cycle, frame_start(frames_seen));
          errors++;
        end
        frames_seen++;
      end
      if (status_valid) begin
        checks++;
        if (cycle != status_cycle(status_count)) begin
          $error("%s: status word %0d in cycle %0d, expected %0d", scenario, status_count, cycle,
              status_cycle(status_count));
          errors++;
        end
        status_words[status_count] = status_word;
        status_count++;
      end
    end
  end

  // Commit that completes OFFSET cycles after frame start 0
  // A commit applies at the first frame start after the cycle that follows its completion. A table packet that
  // completes in that frame start cycle is rejected, and one that completes a cycle later is written.
  task automatic commit_timing(int offset);
    logic [11:0] words[$];
    logic [15:0] group;
    int complete;
    int applied;
    complete = frame_start(0) + offset;
    applied = (offset <= -2) ? 0 : 1;
    group = {5'd7, 5'd9, 6'd5};
    restart(offset == 0 ? "commit at F" : $sformatf("commit at F - %0d", -offset));
    routing_packet(words, 1, 6, 7, 9, 12);
    send(complete - 41, 2, words);
    commit_packet(words);
    send(complete - 1, 0, words);
    schedule_packet(words, 30, 8'b00_01_10_11);
    send(frame_start(applied) - 1, 3, words);
    schedule_packet(words, 31, 8'b00_01_10_11);
    send(frame_start(applied), 1, words);

    wait_cycle(before_frame(0));
    check("routing 1.6 in the last cycle before frame start 0", 32'(active_routing[14]), 32'(EMPTY_GROUP));
    wait_cycle(frame_start(0));
    check("routing 1.6 at frame start 0", 32'(active_routing[14]), applied == 0 ? 32'(group) : 32'(EMPTY_GROUP));
    if (applied == 1) begin
      wait_cycle(frame_start(0) + 1);
      check("routing 1.6 after frame start 0", 32'(active_routing[14]), 32'(EMPTY_GROUP));
      wait_cycle(before_frame(1));
      check("routing 1.6 in the last cycle before frame start 1", 32'(active_routing[14]), 32'(EMPTY_GROUP));
      wait_cycle(frame_start(1));
      check("routing 1.6 at frame start 1", 32'(active_routing[14]), 32'(group));
    end
    check_status(0, applied == 0 ? 1 : 0, 1'b0, 1'b0, applied == 0);
    check_status(1, 1, 1'b0, 1'b0, 1'b1);
    check("shadow schedule 30, rejected in the last pending cycle", 32'(u_config_tables.shadow_schedule[30]),
        32'(IDENTITY));
    check("shadow schedule 31, written after the commit", 32'(u_config_tables.shadow_schedule[31]),
        32'b00_01_10_11);
    check_status(2, 1, 1'b0, 1'b0, 1'b1);
  endtask

  initial begin
    logic [11:0] words[$];
    int f0;
    int f1;
    corrupt = $test$plusargs("bad_input");
    f0 = frame_start(0);
    $display("tb_parser: %0d multipliers, frame starts in cycles %0d, %0d and %0d", MULTIPLIERS, frame_start(0),
        frame_start(1), frame_start(2));

    // Good packets complete two cycles before the frame start and are read from it on
    restart("good");
    schedule_packet(words, 3, 8'b00_01_10_11);
    send(f0 - 201, 0, words);
    routing_packet(words, 2, 5, 4, 9, 1);
    send(f0 - 101, 3, words);
    routing_packet(words, 0, 3, 4, 31, 10);
    send(f0 - 151, 2, words);
    commit_packet(words);
    send(f0 - 3, 1, words);
    wait_cycle(before_frame(0));
    check("schedule 3 before the frame start", 32'(active_schedule[3]), 32'(IDENTITY));
    wait_cycle(f0);
    check("schedule 3 at the frame start", 32'(active_schedule[3]), 32'b00_01_10_11);
    check("routing 2.5 at the frame start", 32'(active_routing[21]), {16'd0, 5'd4, 5'd9, -6'd3});
    check("routing 2.0 unchanged", 32'(active_routing[16]), 32'(FULL_GROUP));
    check("routing 0.3 with sources past 31", 32'(active_routing[3]), {16'd0, 5'd4, 5'd31, 6'd6});
    check_status(0, 1, 1'b0, 1'b0, 1'b0);
    check_status(1, 1, 1'b0, 1'b0, 1'b0);

    // Commits that complete two cycles, one cycle and no cycle before the frame start
    commit_timing(-2);
    commit_timing(-1);
    commit_timing(0);

    // Wrong check word
    restart("bad_check");
    schedule_packet(words, 7, 8'b00_01_10_11);
    words[2][4] = !words[2][4];
    send(f0 - 201, 2, words);
    commit_packet(words);
    send(f0 - 101, 2, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("schedule 7 after a bad check word", 32'(active_schedule[7]), 32'(IDENTITY));

    // Schedule entry that is not a permutation, set unused bits
    restart("not_permutation");
    schedule_packet(words, 9, 8'b00_00_10_11);
    send(f0 - 301, 1, words);
    commit_packet(words);
    send(f0 - 101, 3, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("schedule 9 after a repeated bank", 32'(active_schedule[9]), 32'(IDENTITY));

    restart("unused_bits");
    routing_packet(words, 1, 1, 0, 31, 0);
    words[2][7] = 1'b1;
    words[3] = words[3] ^ 12'h080;
    send(f0 - 301, 0, words);
    commit_packet(words);
    send(f0 - 101, 0, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("routing 1.1 after set unused bits", 32'(active_routing[9]), 32'(EMPTY_GROUP));

    // Unknown opcodes are bad on arrival and open no packet, so their check word is a stray payload word
    restart("unknown_opcode");
    words = '{{1'b1, 3'd6, 8'd0}};
    seal(words);
    send(f0 - 301, 3, words);
    check_status(0, 0, 1'b1, 1'b1, 1'b0);

    restart("unknown_headers");
    words = '{{1'b1, 3'd0, 8'd0}, {1'b1, 3'd5, 8'd0}, {1'b1, 3'd6, 8'd0}, {1'b1, 3'd7, 8'd0}};
    send(f0 - 301, 3, words);
    commit_packet(words);
    send(f0 - 101, 3, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);

    restart("unknown_header_payload");
    words = '{{1'b1, 3'd6, 8'd0}, 12'h012};
    send(f0 - 301, 2, words);
    check_status(0, 0, 1'b1, 1'b1, 1'b0);

    // A new header cuts the open packet, which is dropped; the new one stands
    restart("truncated");
    schedule_packet(words, 4, 8'b00_01_10_11);
    words = '{words[0], words[1]};
    send(f0 - 301, 2, words);
    routing_packet(words, 0, 0, 2, 30, 2);
    send(f0 - 201, 2, words);
    commit_packet(words);
    send(f0 - 101, 2, words);
    check_status(0, 1, 1'b0, 1'b1, 1'b0);
    check("schedule 4 after a cut packet", 32'(active_schedule[4]), 32'(IDENTITY));
    check("routing 0.0 after the cut", 32'(active_routing[0]), {16'd0, 5'd2, 5'd30, 6'd0});

    restart("stray_payload");
    events.push_back('{f0 - 301, 1, 12'h005});
    check_status(0, 0, 1'b0, 1'b1, 1'b0);

    // Packets that complete while a commit is pending are rejected, up to and including the frame start
    restart("commit_pending");
    commit_packet(words);
    send(f0 - 101, 0, words);
    schedule_packet(words, 12, 8'b00_01_10_11);
    send(f0 - 51, 1, words);
    commit_packet(words);
    send(f0 - 1, 2, words);
    check_status(0, 1, 1'b0, 1'b0, 1'b1);
    check("schedule 12 written while pending", 32'(active_schedule[12]), 32'(IDENTITY));
    check_status(1, 1, 1'b0, 1'b0, 1'b1);

    // Packets that fail a check while a commit is pending raise the bad-packet flag only
    restart("bad_while_pending");
    commit_packet(words);
    send(f0 - 101, 0, words);
    schedule_packet(words, 5, 8'b00_00_10_11);
    send(f0 - 61, 1, words);
    routing_packet(words, 3, 2, 0, 3, 0);
    words[3][2] = !words[3][2];
    send(f0 - 41, 2, words);
    commit_packet(words);
    words[1][0] = !words[1][0];
    send(f0 - 21, 3, words);
    events.push_back('{f0 - 11, 0, {1'b1, 3'd7, 8'd0}});
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("schedule 5 rejected as bad while pending", 32'(active_schedule[5]), 32'(IDENTITY));

    // The status word holds the flags and the configuration number of its launch cycle
    restart("flags_before_launch");
    commit_packet(words);
    send(f0 - 101, 3, words);
    schedule_packet(words, 2, 8'b00_00_10_11);
    send(launch(0) - 2, 0, words);
    events.push_back('{launch(0) - 2, 1, 12'h001});
    schedule_packet(words, 2, 8'b00_01_10_11);
    send(f0 - 1, 2, words);
    check_status(0, 1, 1'b1, 1'b1, 1'b1);

    restart("flags_at_launch");
    commit_packet(words);
    send(f0 - 2, 3, words);
    schedule_packet(words, 2, 8'b00_00_10_11);
    send(launch(0) - 1, 0, words);
    events.push_back('{launch(0) - 1, 1, 12'h001});
    schedule_packet(words, 2, 8'b00_01_10_11);
    send(launch(0) - 1, 2, words);
    check_status(0, 0, 1'b0, 1'b0, 1'b0);
    check_status(1, 1, 1'b1, 1'b1, 1'b1);

    // Same cycle: beam order, table writes before the commit, two commits make one
    restart("same_cycle");
    f1 = f0 - 101;
    schedule_packet(words, 20, 8'b00_01_10_11);
    send(f1, 1, words);
    schedule_packet(words, 20, 8'b01_00_11_10);
    send(f1, 2, words);
    commit_packet(words);
    send(f1 + 40, 0, words);
    routing_packet(words, 1, 3, 1, 2, 3);
    send(f1 + 40, 3, words);
    commit_packet(words);
    send(f1 + 40, 1, words);
    check_status(0, 1, 1'b0, 1'b0, 1'b0);
    check("schedule 20 written by beams 1 and 2", 32'(active_schedule[20]), 32'b01_00_11_10);
    check("routing 1.3 written with the commit", 32'(active_routing[11]), {16'd0, 5'd1, 5'd2, 6'd2});
    check_status(1, 1, 1'b0, 1'b0, 1'b0);

    // A clear marks the first status word launched after it, and clears the flags set before its own cycle
    restart("clear_mark");
    schedule_packet(words, 6, 8'b00_00_10_11);
    send(f0 - 201, 1, words);
    clear_packet(words);
    send(f0 - 101, 2, words);
    events.push_back('{f0 - 101, 3, 12'h001});
    check_status(0, 0, 1'b0, 1'b1, 1'b0, 1'b1);
    check_status(1, 0, 1'b0, 1'b1, 1'b0);

    // A clear that completes in a launch cycle marks the next word, and two clears before a launch make one mark
    restart("clear_in_launch");
    events.push_back('{f0 - 301, 0, 12'h002});
    clear_packet(words);
    send(launch(0) - 1, 1, words);
    check_status(0, 0, 1'b0, 1'b1, 1'b0);
    check_status(1, 0, 1'b0, 1'b0, 1'b0, 1'b1);
    clear_packet(words);
    send(launch(1) + 1, 0, words);
    send(launch(1) + 41, 3, words);
    check_status(2, 0, 1'b0, 1'b0, 1'b0, 1'b1);
    check_status(3, 0, 1'b0, 1'b0, 1'b0);

    // A clear cut off by a header, or with a wrong check word, marks nothing
    restart("clear_refused");
    clear_packet(words);
    send(f0 - 201, 2, words);
    words[1][3] = !words[1][3];
    send(launch(0) + 41, 1, words);
    events.push_back('{launch(0) + 81, 3, {1'b1, 3'd4, 8'd0}});
    events.push_back('{launch(0) + 83, 3, {1'b1, 3'd3, 8'd0}});
    check_status(0, 0, 1'b0, 1'b0, 1'b0, 1'b1);
    check_status(1, 0, 1'b1, 1'b1, 1'b0);

    if (errors == 0) begin
      $display("tb_parser: PASS (%0d multipliers, %0d checks)", MULTIPLIERS, checks);
    end else begin
      $error("tb_parser: FAIL (%0d multipliers, %0d of %0d checks)", MULTIPLIERS, errors, checks);
    end
    $finish;
  end

endmodule
