// Partition reset pulse testbench

`timescale 1ns / 1ps

module beam_port_pulse_tb;

  localparam int LOOP_DELAY = 131;
  localparam int FRAME_CYCLES = 512;
  localparam int STATUS_DELAY = 326;
  localparam int CONTROL_EVERY = 512;
  localparam int CONTROL_AT = 257;
  localparam int HELD_RESET = 4;
  localparam int REPORT_LIMIT = 12;

  // Segment lengths: the first run after a held reset is the reference, and each later run starts with a
  // pulse on the line after the previous segment's last line. The odd lengths put the pulses at different
  // cycles of the transform core's 64-cycle block, and the runs of 1 and 2 lines give pulses on
  // consecutive lines.
  localparam int SEGMENTS = 9;
  localparam int REFERENCE = 1420;
  localparam int LENGTHS [SEGMENTS] = '{1420, 1345, 1373, 1, 2, 1389, 1355, 1404, 1380};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic beam_in_valid = 1'b0;
  logic beam_in_control = 1'b0;
  logic [11:0] beam_in_data = '0;
  logic subband_in_valid = 1'b0;
  logic subband_in_control = 1'b0;
  logic subband_in_frame = 1'b0;
  logic [15:0] subband_in_data = '0;
  wire [3:0] scan_out;
  wire beam_out_valid;
  wire beam_out_control;
  wire [11:0] beam_out_data;
  wire subband_out_valid;
  wire subband_out_control;
  wire subband_out_frame;
  wire [15:0] subband_out_data;
  wire [13:0] thru_beam_in_west;
  wire [18:0] thru_subband_in_west;
  wire [13:0] thru_beam_out_east;
  wire [18:0] thru_subband_out_east;

  beam_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .beam_in_valid(beam_in_valid),
    .beam_in_control(beam_in_control),
    .beam_in_data(beam_in_data),
    .beam_out_valid(beam_out_valid),
    .beam_out_control(beam_out_control),
    .beam_out_data(beam_out_data),
    .subband_in_valid(subband_in_valid),
    .subband_in_control(subband_in_control),
    .subband_in_frame(subband_in_frame),
    .subband_in_data(subband_in_data),
    .subband_out_valid(subband_out_valid),
    .subband_out_control(subband_out_control),
    .subband_out_frame(subband_out_frame),
    .subband_out_data(subband_out_data),
    .thru_beam_in_east(14'd0),
    .thru_beam_in_west(thru_beam_in_west),
    .thru_subband_in_east(19'd0),
    .thru_subband_in_west(thru_subband_in_west),
    .thru_beam_out_west(14'd0),
    .thru_beam_out_east(thru_beam_out_east),
    .thru_subband_out_west(19'd0),
    .thru_subband_out_east(thru_subband_out_east)
  );

  real period_ns;
  bit started;
  int total_lines;
  int mismatches;
  int compared;
  int pulses;
  int egress_samples;
  int status_words;
  logic [32:0] reference [REFERENCE];
  logic [32:0] upstream [REFERENCE];

  // Sample value of segment cycle c, full scale
  function automatic logic [11:0] sample_of(int c);
    logic [31:0] mixed = 32'(c) * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    return mixed[15:4];
  endfunction

  function automatic logic [32:0] outputs();
    return {beam_out_valid, beam_out_control, beam_out_data,
            subband_out_valid, subband_out_control, subband_out_frame, subband_out_data};
  endfunction

  // Drive the inputs of segment cycle c
  // The beam takes a sample in every even cycle and a control word now and then. The sub-band input loops the
  // partition's upstream samples back as a straight-through switch does, 131 cycles after they leave, with
  // zero samples before the first returns, and a status word per frame in the switch's cycle.
  task automatic drive(int c);
    logic [32:0] back;
    logic [11:0] word = sample_of(c);
    beam_in_valid = c % 2 == 0 || c % CONTROL_EVERY == CONTROL_AT;
    beam_in_control = c % CONTROL_EVERY == CONTROL_AT;
    beam_in_data = beam_in_control ? {1'b0, word[10:0]} : word;
    subband_in_valid = 1'b0;
    subband_in_control = 1'b0;
    subband_in_frame = 1'b0;
    subband_in_data = '0;
    if (c >= 5 && c % 2 == 1) begin
      subband_in_valid = 1'b1;
      back = c >= LOOP_DELAY + 1 ? upstream[c - LOOP_DELAY] : '0;
      if (back[18] && !back[17]) begin
        subband_in_frame = back[16];
        subband_in_data = back[15:0];
      end
    end else if (c >= STATUS_DELAY && (c - STATUS_DELAY) % FRAME_CYCLES == 0) begin
      subband_in_valid = 1'b1;
      subband_in_control = 1'b1;
      subband_in_data = 16'(((c - STATUS_DELAY) / FRAME_CYCLES) % 64);
    end
  endtask

  // Compare the outputs of segment cycle c with the reference run
  task automatic check(int segment, int c);
    logic [32:0] got = outputs();
    if (c < REFERENCE) upstream[c] = got;
    if (segment == 0) begin
      if (c < REFERENCE) reference[c] = got;
      return;
    end
    if (c == 0 || c >= REFERENCE) return;
    compared++;
    if (got[32:31] == 2'b10 && got[30:19] != 12'd0) egress_samples++;
    if (got[32:31] == 2'b11) status_words++;
    if (got !== reference[c]) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH segment %0d cycle %0d: egress %h upstream %h, reference egress %h upstream %h",
                 segment, c, got[32:19], got[18:0], reference[c][32:19], reference[c][18:0]);
    end
  endtask

  // Pulse rst_n low inside the low half of the clock, so no rising edge samples it
  task automatic pulse_reset();
    #(period_ns / 8.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    rst_n = 1'b1;
    pulses++;
  endtask

  // clock
  initial begin
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    wait (started);
    #(period_ns * (total_lines + 100));
    $display("BENCH FAIL: watchdog after %0d cycles", total_lines + 100);
    $finish;
  end

  // main sequence
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    total_lines = HELD_RESET;
    foreach (LENGTHS[s]) total_lines += LENGTHS[s];
    foreach (upstream[c]) upstream[c] = '0;
    $display("partition reset pulses in test mode, %0d segments, clock period %0.4f ns", SEGMENTS, period_ns);
    started = 1'b1;

    // Hold the reset across edges in test mode, then release: the first edge loads normally
    repeat (HELD_RESET) @(negedge clk);
    rst_n = 1'b1;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      upstream[0] = '0;
      for (int c = 0; c < LENGTHS[segment]; c++) begin
        if (c > 0) check(segment, c);
        drive(c);
        if (c == 0 && segment > 0) pulse_reset();
        @(negedge clk);
      end
      if (segment > 0 || LENGTHS[segment] > 1)
        $display("segment %0d: %0d cycles, %0d mismatches so far", segment, LENGTHS[segment], mismatches);
      check(segment, LENGTHS[segment]);
    end

    $display("reset pulses %0d, cycles compared %0d with %0d nonzero egress samples and %0d status words, mismatches %0d",
             pulses, compared, egress_samples, status_words, mismatches);
    if (mismatches == 0 && egress_samples > 0 && status_words > 0 && pulses == SEGMENTS - 1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
