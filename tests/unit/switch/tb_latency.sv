// Switch latency testbench

`timescale 1ns / 1ps

module tb;

  localparam real PERIOD = 7.2727;
  // Slot 160 is the first read-side frame start, in cycle 2 * 160 + 1 at 8 multipliers.
  localparam int FIRST_FRAME_START = 321;
  localparam int FRAME_CYCLES = 512;
  // Launch in the next control slot, four edges to the partition, forward in its next control slot, one
  // edge to its output register and one through the egress station.
  localparam int STATUS_EGRESS_LAG = 9;
  localparam int FRAMES = 5;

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
  int status_delay;
  int frame [FRAMES];
  logic [5:0] expected_configuration [int];
  string phase;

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
  // Words go out in odd cycles, between the samples.
  task automatic add_packet(int last, int beam, logic [11:0] words[$]);
    logic [10:0] sum;
    int count;
    if (last % 2 == 0) begin
      $error("%s: packet ending in even cycle %0d would displace a sample", phase, last);
      errors++;
    end
    sum = 11'd0;
    foreach (words[i]) begin
      sum = sum ^ words[i][10:0];
    end
    words.push_back({1'b0, ~sum});
    count = words.size();
    foreach (words[i]) begin
      events.push_back('{last - 2 * (count - 1 - i), beam, words[i]});
    end
  endtask

  // Check the status words of one phase
  task automatic check_phase();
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
  // Samples go out in even cycles from cycle 0 on, so each control word gets its own control slot.
  always @(posedge clk) begin
    #1;
    ingress_valid = 4'd0;
    ingress_control = 4'd0;
    ingress_data = 48'd0;
    for (int b = 0; b < 4; b++) begin
      if (cycle % 2 == 0) begin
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

  // Check every egress control word against the frame timing and the configuration number
  always @(negedge clk) begin
    if (cycle >= 0 && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (egress_valid[b] && egress_control[b]) begin
          if (!expected_configuration.exists(cycle - status_delay)) begin
            $error("%s: beam %0d: status word in cycle %0d, none expected", phase, b, cycle);
            errors++;
          end else if (egress_data[12 * b +: 12] != {6'd0, expected_configuration[cycle - status_delay]}) begin
            $error("%s: beam %0d: status %03h in cycle %0d, expected configuration %0d and no flag", phase, b,
                egress_data[12 * b +: 12], cycle, expected_configuration[cycle - status_delay]);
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
    status_delay = STATUS_EGRESS_LAG;
    if ($test$plusargs("bad_expectation")) begin
      status_delay = STATUS_EGRESS_LAG + 1;
    end
    for (int f = 0; f < FRAMES; f++) begin
      frame[f] = FIRST_FRAME_START + f * FRAME_CYCLES;
    end

    // Power up in test mode, where rst_n resets both levels directly, so that no register is unknown at the
    // first edge, then reset through the synchronizer
    phase = "power-up";
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 test_mode = 1'b0;
    repeat (3) @(posedge clk);

    // Swap banks 0 and 1 at position 4, odd shift on output 2, commit two cycles before frame start 1
    words = '{{1'b1, 3'd1, 8'd4}, {4'd0, 8'b11_10_00_01}};
    add_packet(frame[0] + 100, 0, words);
    words = '{{1'b1, 3'd2, 3'd0, 2'd2, 3'd0}, {2'd0, 5'd3, 5'd31}, {7'd0, 5'd0}};
    add_packet(frame[0] + 200, 3, words);
    words = '{{1'b1, 3'd3, 8'd0}};
    add_packet(frame[1] - 8, 2, words);

    // Commit completing in frame start 2 itself, applied at frame start 3
    words = '{{1'b1, 3'd3, 8'd0}};
    add_packet(frame[2] - 6, 1, words);

    expected_configuration[frame[0]] = 6'd0;
    expected_configuration[frame[1]] = 6'd1;
    expected_configuration[frame[2]] = 6'd1;
    expected_configuration[frame[3]] = 6'd2;
    expected_configuration[frame[4]] = 6'd2;

    phase = "first release";
    $display("tb_latency: %s", phase);
    release_reset();
    advance(frame[FRAMES - 1] + 100);
    check_phase();

    // Reset in mid-traffic with a packet open; the packet is dropped and no flag is raised
    phase = "reset in traffic";
    $display("tb_latency: %s", phase);
    events.delete();
    expected_configuration.delete();
    words = '{{1'b1, 3'd1, 8'd7}};
    events.push_back('{cycle + 2 - cycle % 2, 3, words[0]});
    advance(16);
    #1 rst_n = 1'b0;
    cycle = -100;
    repeat (5) @(posedge clk);

    // Commit in the first odd cycle after the release, applied at frame start 0
    words = '{{1'b1, 3'd3, 8'd0}};
    add_packet(3, 3, words);
    for (int f = 0; f < FRAMES; f++) begin
      expected_configuration[frame[f]] = 6'd1;
    end
    release_reset();
    advance(frame[FRAMES - 1] + 100);
    check_phase();

    if (errors == 0) begin
      $display("tb_latency: PASS (%0d status words per beam in each of two releases, first in cycle %0d)", FRAMES,
          FIRST_FRAME_START + status_delay);
    end else begin
      $error("tb_latency: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
