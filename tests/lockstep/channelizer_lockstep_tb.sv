// Channelizer lockstep testbench

`timescale 1ns / 1ps

module channelizer_lockstep_tb;

  import lockstep_pkg::*;

  localparam int MULTIPLIERS = 8;
  localparam int BEAMS = 4;
  localparam int RELEASE_LAG = 3;
  localparam int PROGRESS_LINES = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [3:0] ingress_valid = '0;
  logic [3:0] ingress_control = '0;
  logic [47:0] ingress_data = '0;

  wire [3:0] current_egress_valid;
  wire [3:0] current_egress_control;
  wire [47:0] current_egress_data;
  wire [7:0] current_scan_out;
  wire [3:0] release_egress_valid;
  wire [3:0] release_egress_control;
  wire [47:0] release_egress_data;
  wire [7:0] release_scan_out;

  channelizer u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_control(ingress_control),
    .ingress_data   (ingress_data),
    .egress_valid   (current_egress_valid),
    .egress_control (current_egress_control),
    .egress_data    (current_egress_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (current_scan_out)
  );

  ref_channelizer u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_control(ingress_control),
    .ingress_data   (ingress_data),
    .egress_valid   (release_egress_valid),
    .egress_control (release_egress_control),
    .egress_data    (release_egress_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  lockstep_plan plan;
  port_checker comparison;
  lockstep_random noise;
  real period_ns;
  int lines;
  int seed;
  int min_positions;
  bit started;
  bit comparing;
  longint shift_until = -1;
  int egress_samples;
  int status_words;

  int port_valid;
  int port_control;
  int port_data;
  int port_scan_out;

  // Name a line's place
  function automatic string where(longint line);
    int run = plan.run_of[line];
    if (plan.scan_en[line]) return "shift";
    if (!plan.rst_n[line]) return "reset";
    if (run < 0) return "release";
    return $sformatf("cycle %0d of run %0d%s", line - plan.run_origin[run], run,
                     plan.run_test[run] ? ", test mode" : "");
  endfunction

  // Compare every port
  // The interface specification defines no egress word in scan shift, where the netlist shows its chains, so
  // a difference there and in the line after it is counted apart.
  task automatic compare(longint line, string place);
    bit in_shift = line <= shift_until;
    comparison.check(port_valid, line, place, 64'(current_egress_valid), 64'(release_egress_valid), in_shift);
    comparison.check(port_control, line, place, 64'(current_egress_control), 64'(release_egress_control),
                     in_shift);
    comparison.check(port_data, line, place, 64'(current_egress_data), 64'(release_egress_data), in_shift);
    comparison.check(port_scan_out, line, place, 64'(current_scan_out), 64'(release_scan_out), in_shift);
    for (int b = 0; b < BEAMS; b++) begin
      if (current_egress_valid[b] === 1'b1 && current_egress_control[b] === 1'b0
          && current_egress_data[12 * b +: 12] !== 12'd0)
        egress_samples++;
      if (current_egress_valid[b] === 1'b1 && current_egress_control[b] === 1'b1) status_words++;
    end
  endtask

  task automatic apply(longint line);
    rst_n = plan.rst_n[line];
    scan_en = plan.scan_en[line];
    test_mode = plan.test_mode[line];
    scan_in = 8'(noise.below(256));
    for (int b = 0; b < BEAMS; b++) begin
      ingress_valid[b] = plan.beam_word[line][b][13];
      ingress_control[b] = plan.beam_word[line][b][12];
      ingress_data[12 * b +: 12] = plan.beam_word[line][b][11:0];
    end
    if (plan.scan_en[line]) shift_until = line + 1;
    if (!plan.rst_n[line]) comparing = 1'b1;
  endtask

  // Pulse the reset
  // rst_n is low from a sixteenth to five sixteenths of a period after the falling edge, 1.82 ns at speed.
  task automatic pulse_reset(longint line);
    #(period_ns / 16.0);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    #(period_ns / 16.0);
    compare(line, "after the reset pulse");
  endtask

  // Run the clock
  initial begin
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Stop a hung run
  initial begin
    wait (started);
    #(period_ns * (lines + 100));
    $error("LOCKSTEP FAIL: watchdog after %0d lines", lines + 100);
    $finish;
  end

  // Plan, drive and compare
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lines=%d", lines)) lines = 40000;
    if (!$value$plusargs("min_positions=%d", min_positions)) min_positions = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    $display("lockstep channelizer, MULTIPLIERS %0d, seed %0d, at least %0d lines", MULTIPLIERS, seed, lines);

    plan = new(MULTIPLIERS, RELEASE_LAG, BEAMS, 1'b0, lines, longint'(seed));
    plan.build();
    lines = plan.lines;
    noise = new(longint'(seed) + 1000);
    comparison = new();
    comparison.strict_shift = $test$plusargs("shift_strict");
    port_valid = comparison.add("egress_valid", 4, 1'b1);
    port_control = comparison.add("egress_control", 4, 1'b1);
    port_data = comparison.add("egress_data", 48, 1'b1);
    port_scan_out = comparison.add("scan_out", 8, 1'b0);
    $display("plan: %s", plan.summary());
    started = 1'b1;

    for (longint line = 0; line < lines; line++) begin
      if (comparing) compare(line, where(line));
      apply(line);
      if (plan.pulse[line]) pulse_reset(line);
      if (line % PROGRESS_LINES == PROGRESS_LINES - 1)
        $display("line %0d: %0d port words compared, %0d mismatches", line + 1, comparison.compared,
                 comparison.mismatches);
      @(negedge clk);
    end

    $display("compared %0d port words, nonzero egress samples %0d, egress status words %0d", comparison.compared,
             egress_samples, status_words);
    $display("mismatches %0d, by port: %s", comparison.mismatches, comparison.summary());
    if (comparison.shift_differences > 0)
      $display("differences in scan shift %0d, where the interface specification defines no output",
               comparison.shift_differences);
    if (comparison.mismatches > 0) begin
      $error("LOCKSTEP FAIL: %0d mismatches", comparison.mismatches);
    end else if (egress_samples == 0 || status_words == 0 || plan.positions_hit() < min_positions) begin
      $error("LOCKSTEP FAIL: the run exercised too little (%0d samples, %0d status words, %0d reset positions)",
             egress_samples, status_words, plan.positions_hit());
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
