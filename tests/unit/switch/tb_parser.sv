// Packet parser and table testbench

`timescale 1ns / 1ps

module tb;

  localparam real PERIOD = 7.2727;
  // Read-side frame starts at 8 multipliers: slot 160 + 256 j in cycle 321 + 512 j.
  localparam int FIRST_FRAME_START = 321;
  localparam int FRAME_CYCLES = 512;
  // The status word leaves the tables two cycles after its launch in the control slot after the frame start.
  localparam int STATUS_LAG = 3;

  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;
  // Groups as the tables hold them: first destination, last position with a source up to 31, shift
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
  logic [3:0][4:0] entry_index;
  logic [3:0][9:0] entry_first;
  logic [3:0][4:0] entry_second;
  logic [3:0]  bad_packet;
  logic [3:0]  truncated;
  logic [31:0][7:0]  active_schedule;
  logic [31:0][15:0] active_routing;
  logic        status_valid;
  logic [11:0] status_word;

  slot_generator u_slot_generator (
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
  logic [11:0] last_status;
  int status_cycle;
  bit corrupt;

  function automatic int frame_start(int j);
    return FIRST_FRAME_START + j * FRAME_CYCLES;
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
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    cycle = 0;
  endtask

  // Check the status word that follows frame start J
  task automatic check_status(int j, int configuration, bit bad, bit cut, bit pending);
    wait_cycle(frame_start(j) + STATUS_LAG + 1);
    check($sformatf("cycle of status word %0d", j), 32'(status_cycle), 32'(frame_start(j) + STATUS_LAG));
    check($sformatf("status word %0d", j), 32'(last_status), {20'd0, 3'd0, pending, cut, bad, 6'(configuration)});
  endtask

  always @(negedge clk) begin
    if (reset_n) begin
      cycle <= cycle + 1;
    end
  end

  // Present the words in even cycles, as the receive registers do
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

  always @(negedge clk) begin
    if (status_valid) begin
      last_status <= status_word;
      status_cycle <= cycle;
    end
  end

  initial begin
    logic [11:0] words[$];
    int f1;
    corrupt = $test$plusargs("bad_input");

    // Good packets complete two cycles before the frame start and are read from it on
    restart("good");
    schedule_packet(words, 3, 8'b00_01_10_11);
    send(frame_start(0) - 201, 0, words);
    routing_packet(words, 2, 5, 4, 9, 1);
    send(frame_start(0) - 101, 3, words);
    routing_packet(words, 0, 3, 4, 31, 10);
    send(frame_start(0) - 151, 2, words);
    commit_packet(words);
    send(frame_start(0) - 3, 1, words);
    wait_cycle(frame_start(0) - 1);
    check("schedule 3 before the frame start", 32'(active_schedule[3]), 32'(IDENTITY));
    wait_cycle(frame_start(0));
    check("schedule 3 at the frame start", 32'(active_schedule[3]), 32'b00_01_10_11);
    check("routing 2.5 at the frame start", 32'(active_routing[21]), {16'd0, 5'd4, 5'd9, -6'd3});
    check("routing 2.0 unchanged", 32'(active_routing[16]), 32'(FULL_GROUP));
    check("routing 0.3 stopped at source 31", 32'(active_routing[3]), {16'd0, 5'd4, 5'd25, 6'd6});
    check_status(0, 1, 1'b0, 1'b0, 1'b0);
    check_status(1, 1, 1'b0, 1'b0, 1'b0);

    // Wrong check word
    restart("bad_check");
    schedule_packet(words, 7, 8'b00_01_10_11);
    words[2][4] = !words[2][4];
    send(frame_start(0) - 201, 2, words);
    commit_packet(words);
    send(frame_start(0) - 101, 2, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("schedule 7 after a bad check word", 32'(active_schedule[7]), 32'(IDENTITY));

    // Schedule entry that is not a permutation, set unused bits, unknown opcode
    restart("not_permutation");
    schedule_packet(words, 9, 8'b00_00_10_11);
    send(frame_start(0) - 301, 1, words);
    commit_packet(words);
    send(frame_start(0) - 101, 3, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("schedule 9 after a repeated bank", 32'(active_schedule[9]), 32'(IDENTITY));

    restart("unused_bits");
    routing_packet(words, 1, 1, 0, 31, 0);
    words[2][7] = 1'b1;
    words[3] = words[3] ^ 12'h080;
    send(frame_start(0) - 301, 0, words);
    commit_packet(words);
    send(frame_start(0) - 101, 0, words);
    check_status(0, 1, 1'b1, 1'b0, 1'b0);
    check("routing 1.1 after set unused bits", 32'(active_routing[9]), 32'(EMPTY_GROUP));

    restart("unknown_opcode");
    words = '{{1'b1, 3'd6, 8'd0}};
    seal(words);
    send(frame_start(0) - 301, 3, words);
    check_status(0, 0, 1'b1, 1'b1, 1'b0);

    // A new header cuts the open packet, which is dropped; the new one stands
    restart("truncated");
    schedule_packet(words, 4, 8'b00_01_10_11);
    words = '{words[0], words[1]};
    send(frame_start(0) - 301, 2, words);
    routing_packet(words, 0, 0, 2, 30, 2);
    send(frame_start(0) - 201, 2, words);
    commit_packet(words);
    send(frame_start(0) - 101, 2, words);
    check_status(0, 1, 1'b0, 1'b1, 1'b0);
    check("schedule 4 after a cut packet", 32'(active_schedule[4]), 32'(IDENTITY));
    check("routing 0.0 after the cut", 32'(active_routing[0]), {16'd0, 5'd2, 5'd30, 6'd0});

    restart("stray_payload");
    events.push_back('{frame_start(0) - 301, 1, 12'h005});
    check_status(0, 0, 1'b0, 1'b1, 1'b0);

    // Packets that complete while a commit is pending are rejected, up to and including the frame start
    restart("commit_pending");
    commit_packet(words);
    send(frame_start(0) - 101, 0, words);
    schedule_packet(words, 12, 8'b00_01_10_11);
    send(frame_start(0) - 51, 1, words);
    commit_packet(words);
    send(frame_start(0) - 1, 2, words);
    check_status(0, 1, 1'b0, 1'b0, 1'b1);
    check("schedule 12 written while pending", 32'(active_schedule[12]), 32'(IDENTITY));
    check_status(1, 1, 1'b0, 1'b0, 1'b1);

    // A commit completing in the frame start cycle waits for the next one
    restart("late_commit");
    routing_packet(words, 3, 7, 0, 0, 0);
    send(frame_start(0) - 201, 1, words);
    commit_packet(words);
    send(frame_start(0) - 1, 0, words);
    check_status(0, 0, 1'b0, 1'b0, 1'b0);
    check("routing 3.7 before the commit applies", 32'(active_routing[31]), 32'(EMPTY_GROUP));
    wait_cycle(frame_start(1) - 1);
    check("routing 3.7 before the next frame start", 32'(active_routing[31]), 32'(EMPTY_GROUP));
    wait_cycle(frame_start(1));
    check("routing 3.7 at the next frame start", 32'(active_routing[31]), {16'd0, 5'd0, 5'd0, 6'd0});
    check_status(1, 1, 1'b0, 1'b0, 1'b0);

    // Same cycle: beam order, table writes before the commit, two commits make one
    restart("same_cycle");
    f1 = frame_start(0) - 101;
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

    if (errors == 0) begin
      $display("tb_parser: PASS (%0d checks)", checks);
    end else begin
      $error("tb_parser: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
