// Scan shift testbenches

`timescale 1ns / 1ps

package scan_shift_pkg;
  bit armed;
  int macros;
  int macro_faults;
endpackage

// Check that every port of a macro stays disabled
module scan_shift_macro_idle (
  input logic a_clock,
  input logic b_clock,
  input logic a_enable,
  input logic b_enable,
  input logic a_bist_enable,
  input logic b_bist_enable
);

  initial begin
    scan_shift_pkg::macros++;
  end

  always @(a_enable, b_enable, a_bist_enable, b_bist_enable, posedge a_clock, posedge b_clock) begin
    if (scan_shift_pkg::armed && ({a_enable, b_enable, a_bist_enable, b_bist_enable} !== 4'b0000)) begin
      scan_shift_pkg::macro_faults++;
      if (scan_shift_pkg::macro_faults <= 10) begin
        $error("scan_shift: %m: macro enabled during shift (MEN %b %b, BIST_MEN %b %b)", a_enable, b_enable,
            a_bist_enable, b_bist_enable);
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_shift_macro_idle u_scan_shift_idle (
  .a_clock      (A_CLK),
  .b_clock      (B_CLK),
  .a_enable     (A_MEN),
  .b_enable     (B_MEN),
  .a_bist_enable(A_BIST_MEN),
  .b_bist_enable(B_BIST_MEN)
);

// Shift a pattern through every chain and compare what leaves
// Chain c gets 0011 repeated, rotated by c, then a single one at a place of its own among zeros. Every flip-flop
// starts unknown and no reset acts in shift, so a chain of length L shows unknown values until its L-th rising
// edge and the pattern from there on.
module scan_shift_driver #(
  parameter int  CHAINS = 4,
  parameter real PERIOD = 40.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 64;
  localparam int REPEATS = 32;

  int length [CHAINS];
  int expected_macros;
  int longest;
  int first_known [CHAINS];
  int matched [CHAINS];
  int faults [CHAINS];
  int errors = 0;

  function automatic logic pattern_bit(int chain, int index);
    if (index < REPEATS || index >= PATTERN) begin
      return ((index + chain) % 4) >= 2;
    end
    return index == REPEATS + 4 + 3 * chain;
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;
  end

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    // Read the expected chain lengths and macro count
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("scan_shift: no length for chain %0d (+length%0d=N)", c, c);
        errors++;
        length[c] = 1;
      end
      longest = length[c] > longest ? length[c] : longest;
      first_known[c] = -1;
    end
    if (!$value$plusargs("macros=%d", expected_macros)) begin
      $error("scan_shift: no macro count (+macros=N)");
      errors++;
    end
    $display("scan_shift: %0d chains, %0d edges at %0.1f ns, longest chain %0d", CHAINS, longest + PATTERN, PERIOD,
        longest);

    // Shift: observe after each rising edge, then present the next bit
    #1;
    scan_shift_pkg::armed = 1'b1;
    for (int edge_count = 0; edge_count < longest + PATTERN; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
          first_known[c] = edge_count;
        end
        if (edge_count < length[c]) begin
          if (!$isunknown(scan_out[c])) begin
            faults[c]++;
          end
        end else if (edge_count < length[c] + PATTERN) begin
          if (scan_out[c] === pattern_bit(c, edge_count - length[c])) begin
            matched[c]++;
          end else begin
            faults[c]++;
          end
        end
        scan_in[c] = pattern_bit(c, edge_count);
      end
      if (edge_count % 1000 == 0) begin
        $display("scan_shift: edge %0d, scan_out %b", edge_count, scan_out);
      end
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d: length %0d expected, first known bit after %0d edges, %0d of %0d pattern bits",
          c, length[c], first_known[c], matched[c], PATTERN);
      if (faults[c] != 0) begin
        $error("scan_shift: chain %0d does not shift through exactly %0d flip-flops (%0d faults)", c, length[c],
            faults[c]);
        errors++;
      end
    end
    $display("scan_shift: %0d macros found, %0d expected, %0d enabled during shift", scan_shift_pkg::macros,
        expected_macros, scan_shift_pkg::macro_faults);
    if (scan_shift_pkg::macros != expected_macros || scan_shift_pkg::macro_faults != 0) begin
      errors++;
    end

    if (errors == 0) begin
      $display("scan_shift: PASS (%0d chains, %0d macros disabled throughout)", CHAINS, scan_shift_pkg::macros);
    end else begin
      $display("scan_shift: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

// Partition
// rst_n is held low: shift must hold every reset inactive.
module scan_shift_beam_port;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_shift_driver #(
    .CHAINS(4)
  ) u_driver (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  beam_port dut (
    .clk                  (clk),
    .rst_n                (1'b0),
    .scan_en              (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .beam_in_valid        (1'b0),
    .beam_in_control      (1'b0),
    .beam_in_data         (12'd0),
    .beam_out_valid       (),
    .beam_out_control     (),
    .beam_out_data        (),
    .subband_in_valid     (1'b0),
    .subband_in_control   (1'b0),
    .subband_in_frame     (1'b0),
    .subband_in_data      (16'd0),
    .subband_out_valid    (),
    .subband_out_control  (),
    .subband_out_frame    (),
    .subband_out_data     (),
    .thru_beam_in_east    (14'd0),
    .thru_beam_in_west    (),
    .thru_subband_in_east (19'd0),
    .thru_subband_in_west (),
    .thru_beam_out_west   (14'd0),
    .thru_beam_out_east   (),
    .thru_subband_out_west(19'd0),
    .thru_subband_out_east()
  );

endmodule

// Top
module scan_shift_channelizer;

  logic       clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver #(
    .CHAINS(8)
  ) u_driver (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  channelizer dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ingress_valid  (4'd0),
    .ingress_control(4'd0),
    .ingress_data   (48'd0),
    .egress_valid   (),
    .egress_control (),
    .egress_data    (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
