// Beam port lockstep testbench

`timescale 1ns / 1ps

module beam_port_lockstep_tb #(
  parameter int MULTIPLIERS = 8
);

  import lockstep_pkg::*;

  localparam int RELEASE_LAG = 1;
  localparam int PORTS = 12;
  localparam int PROGRESS_LINES = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [13:0] beam_in = '0;
  logic [18:0] subband_in = '0;
  logic [13:0] thru_beam_in_east = '0;
  logic [18:0] thru_subband_in_east = '0;
  logic [13:0] thru_beam_out_west = '0;
  logic [18:0] thru_subband_out_west = '0;

  typedef struct packed {
    logic [3:0]  scan_out;
    logic        beam_out_valid;
    logic        beam_out_control;
    logic [11:0] beam_out_data;
    logic        subband_out_valid;
    logic        subband_out_control;
    logic        subband_out_frame;
    logic [15:0] subband_out_data;
    logic [13:0] thru_beam_in_west;
    logic [18:0] thru_subband_in_west;
    logic [13:0] thru_beam_out_east;
    logic [18:0] thru_subband_out_east;
  } outputs_t;

  outputs_t current;
  outputs_t release_outputs;

  beam_port #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_current (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (current.scan_out),
    .beam_in_valid        (beam_in[13]),
    .beam_in_control      (beam_in[12]),
    .beam_in_data         (beam_in[11:0]),
    .beam_out_valid       (current.beam_out_valid),
    .beam_out_control     (current.beam_out_control),
    .beam_out_data        (current.beam_out_data),
    .subband_in_valid     (subband_in[18]),
    .subband_in_control   (subband_in[17]),
    .subband_in_frame     (subband_in[16]),
    .subband_in_data      (subband_in[15:0]),
    .subband_out_valid    (current.subband_out_valid),
    .subband_out_control  (current.subband_out_control),
    .subband_out_frame    (current.subband_out_frame),
    .subband_out_data     (current.subband_out_data),
    .thru_beam_in_east    (thru_beam_in_east),
    .thru_beam_in_west    (current.thru_beam_in_west),
    .thru_subband_in_east (thru_subband_in_east),
    .thru_subband_in_west (current.thru_subband_in_west),
    .thru_beam_out_west   (thru_beam_out_west),
    .thru_beam_out_east   (current.thru_beam_out_east),
    .thru_subband_out_west(thru_subband_out_west),
    .thru_subband_out_east(current.thru_subband_out_east)
  );

  ref_beam_port #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_release (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (release_outputs.scan_out),
    .beam_in_valid        (beam_in[13]),
    .beam_in_control      (beam_in[12]),
    .beam_in_data         (beam_in[11:0]),
    .beam_out_valid       (release_outputs.beam_out_valid),
    .beam_out_control     (release_outputs.beam_out_control),
    .beam_out_data        (release_outputs.beam_out_data),
    .subband_in_valid     (subband_in[18]),
    .subband_in_control   (subband_in[17]),
    .subband_in_frame     (subband_in[16]),
    .subband_in_data      (subband_in[15:0]),
    .subband_out_valid    (release_outputs.subband_out_valid),
    .subband_out_control  (release_outputs.subband_out_control),
    .subband_out_frame    (release_outputs.subband_out_frame),
    .subband_out_data     (release_outputs.subband_out_data),
    .thru_beam_in_east    (thru_beam_in_east),
    .thru_beam_in_west    (release_outputs.thru_beam_in_west),
    .thru_subband_in_east (thru_subband_in_east),
    .thru_subband_in_west (release_outputs.thru_subband_in_west),
    .thru_beam_out_west   (thru_beam_out_west),
    .thru_beam_out_east   (release_outputs.thru_beam_out_east),
    .thru_subband_out_west(thru_subband_out_west),
    .thru_subband_out_east(release_outputs.thru_subband_out_east)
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
  int upstream_samples;
  int upstream_control;


  function automatic string where(longint line);
    int run = plan.run_of[line];
    if (plan.scan_en[line]) return "shift";
    if (!plan.rst_n[line]) return "reset";
    if (run < 0) return "release";
    return $sformatf("cycle %0d of run %0d%s", line - plan.run_origin[run], run,
                     plan.run_test[run] ? ", test mode" : "");
  endfunction

  // Split the outputs by port, in the order that the ports are added
  function automatic logic [63:0] port_value(outputs_t outputs, int port);
    case (port)
      0: return 64'(outputs.scan_out);
      1: return 64'(outputs.beam_out_valid);
      2: return 64'(outputs.beam_out_control);
      3: return 64'(outputs.beam_out_data);
      4: return 64'(outputs.subband_out_valid);
      5: return 64'(outputs.subband_out_control);
      6: return 64'(outputs.subband_out_frame);
      7: return 64'(outputs.subband_out_data);
      8: return 64'(outputs.thru_beam_in_west);
      9: return 64'(outputs.thru_subband_in_west);
      10: return 64'(outputs.thru_beam_out_east);
      default: return 64'(outputs.thru_subband_out_east);
    endcase
  endfunction

  // Compare every port
  task automatic compare(longint line, string place);
    for (int port = 0; port < PORTS; port++)
      comparison.check(port, line, place, port_value(current, port), port_value(release_outputs, port),
                       line <= shift_until);
    if (current.beam_out_valid === 1'b1 && current.beam_out_control === 1'b0 && current.beam_out_data !== 12'd0)
      egress_samples++;
    if (current.beam_out_valid === 1'b1 && current.beam_out_control === 1'b1) status_words++;
    if (current.subband_out_valid === 1'b1 && current.subband_out_control === 1'b0
        && current.subband_out_data !== 16'd0)
      upstream_samples++;
    if (current.subband_out_valid === 1'b1 && current.subband_out_control === 1'b1) upstream_control++;
  endtask

  task automatic apply(longint line);
    rst_n = plan.rst_n[line];
    scan_en = plan.scan_en[line];
    test_mode = plan.test_mode[line];
    scan_in = 4'(noise.below(16));
    beam_in = plan.beam_word[line][0];
    subband_in = plan.subband[line];
    thru_beam_in_east = 14'(noise.next());
    thru_subband_in_east = 19'(noise.next());
    thru_beam_out_west = 14'(noise.next());
    thru_subband_out_west = 19'(noise.next());
    if (plan.scan_en[line]) shift_until = line + 1;
    if (!plan.rst_n[line]) comparing = 1'b1;
  endtask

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
    $display("lockstep beam_port, MULTIPLIERS %0d, seed %0d, at least %0d lines", MULTIPLIERS, seed, lines);

    plan = new(MULTIPLIERS, RELEASE_LAG, 1, 1'b1, lines, longint'(seed));
    plan.build();
    lines = plan.lines;
    noise = new(longint'(seed) + 1000);
    comparison = new();
    comparison.strict_shift = $test$plusargs("shift_strict");
    void'(comparison.add("scan_out", 4, 1'b0));
    void'(comparison.add("beam_out_valid", 1, 1'b1));
    void'(comparison.add("beam_out_control", 1, 1'b1));
    void'(comparison.add("beam_out_data", 12, 1'b1));
    void'(comparison.add("subband_out_valid", 1, 1'b1));
    void'(comparison.add("subband_out_control", 1, 1'b1));
    void'(comparison.add("subband_out_frame", 1, 1'b1));
    void'(comparison.add("subband_out_data", 16, 1'b1));
    void'(comparison.add("thru_beam_in_west", 14, 1'b0));
    void'(comparison.add("thru_subband_in_west", 19, 1'b0));
    void'(comparison.add("thru_beam_out_east", 14, 1'b0));
    void'(comparison.add("thru_subband_out_east", 19, 1'b0));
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
    $display("nonzero upstream samples %0d, upstream control words %0d", upstream_samples, upstream_control);
    $display("mismatches %0d, by port: %s", comparison.mismatches, comparison.summary());
    if (comparison.shift_differences > 0)
      $display("differences in scan shift %0d, where the interface specification defines no output",
               comparison.shift_differences);
    if (comparison.mismatches > 0) begin
      $error("LOCKSTEP FAIL: %0d mismatches", comparison.mismatches);
    end else if (egress_samples == 0 || status_words == 0 || upstream_samples == 0 || upstream_control == 0
                 || plan.positions_hit() < min_positions) begin
      $error({"LOCKSTEP FAIL: the run exercised too little (%0d egress samples, %0d status words, ",
              "%0d upstream samples, %0d upstream control words, %0d reset positions)"},
             egress_samples, status_words, upstream_samples, upstream_control, plan.positions_hit());
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
