// Partition reset, test-mode and scan-enable testbench

module tb;

  parameter int MULTIPLIERS = 8;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_out;
  logic        beam_in_valid;
  logic        beam_in_control;
  logic [11:0] beam_in_data;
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

  logic        traffic;
  logic        reset_window = 1'b0;
  event        reset_window_end;
  int          cycle;
  int          errors;
  int          gates_checked;

  beam_port #(.MULTIPLIERS(MULTIPLIERS)) u_dut (
    .clk, .rst_n, .scan_en, .test_mode, .scan_in(4'd0), .scan_out,
    .beam_in_valid, .beam_in_control, .beam_in_data,
    .beam_out_valid, .beam_out_control, .beam_out_data,
    .subband_in_valid(1'b0), .subband_in_control(1'b0), .subband_in_frame(1'b0), .subband_in_data(16'd0),
    .subband_out_valid, .subband_out_control, .subband_out_frame, .subband_out_data,
    .thru_beam_in_east(14'd0), .thru_beam_in_west,
    .thru_subband_in_east(19'd0), .thru_subband_in_west,
    .thru_beam_out_west(14'd0), .thru_beam_out_east,
    .thru_subband_out_west(19'd0), .thru_subband_out_east
  );

  // Count the edges of every clock gate while the partition is held in reset
  bind clock_gate gate_reset_probe u_gate_reset_probe (.gated_clk(gated_clk));

  initial begin
    clk = 1'b0;
    forever #3.6 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive one random sample every other cycle and a control word every 64 cycles
  always @(negedge clk) begin
    beam_in_valid <= traffic && cycle % 2 == 0;
    beam_in_control <= traffic && cycle % 64 == 0;
    beam_in_data <= 12'($urandom);
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Record one gate's edge count at the end of the reset window
  task automatic gate_result(input string name, input int edges);
    gates_checked++;
    if (edges == 0) begin
      fail($sformatf("%s: no clock edge while reset was held", name));
    end
  endtask

  // Registers of several units, all zero after reset, two of them behind clock gates
  function automatic logic [94:0] state();
    return {u_dut.u_ingress.u_slot_generator.phase, u_dut.u_ingress.u_slot_generator.slot_count,
            u_dut.u_core_sequencer.u_slot_generator.slot_count, u_dut.u_core_sequencer.blocks_seen,
            u_dut.u_core_sequencer.reorder_word, u_dut.u_dct4_core.g_fold[0].low_entry,
            u_dut.u_ingress.stream_started, u_dut.u_synthesis_window.sent_blocks,
            subband_out_valid, beam_out_valid};
  endfunction

  function automatic logic [3:0] phase();
    return u_dut.u_core_sequencer.u_slot_generator.phase;
  endfunction

  function automatic logic [8:0] slot_count();
    return u_dut.u_core_sequencer.u_slot_generator.slot_count;
  endfunction

  // Check that the partition has left its reset state
  task automatic expect_running(input string step);
    if (slot_count() == 9'd0 || u_dut.u_core_sequencer.blocks_seen != 2'd2
        || u_dut.u_core_sequencer.reorder_word == 32'd0 || u_dut.u_dct4_core.g_fold[0].low_entry == 32'd0) begin
      fail($sformatf("%s: state still near reset (%h)", step, state()));
    end
  endtask

  task automatic expect_reset(input string step);
    if (state() !== 95'd0) begin
      fail($sformatf("%s: state %h is not the reset state", step, state()));
    end
  endtask

  task automatic expect_unchanged(input string step, input logic [94:0] earlier);
    if (state() !== earlier) begin
      fail($sformatf("%s: state changed from %h to %h without a clock edge", step, earlier, state()));
    end
  endtask

  initial begin
    logic [94:0] earlier;
    logic [8:0]   count;
    errors = 0;
    gates_checked = 0;
    cycle = 0;
    traffic = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;

    // Open every clock gate while the reset is held
    $display("tb: power-up reset, functional mode");
    @(negedge clk);
    reset_window = 1'b1;
    repeat (3) @(negedge clk);
    reset_window = 1'b0;
    -> reset_window_end;
    @(negedge clk);
    $display("tb: %0d clock gates checked during reset", gates_checked);
    if (gates_checked == 0) begin
      fail("no clock gate reported");
    end
    expect_reset("power-up");

    // Release through the pin register: the first normal load is two edges after rst_n rises
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (phase() !== 4'd0) begin
      fail("functional mode: released before the pin register");
    end
    @(posedge clk);
    #1;
    if (phase() !== 4'(MULTIPLIERS)) begin
      fail("functional mode: not released one edge after the pin register");
    end
    traffic = 1'b1;
    repeat (400) @(negedge clk);
    expect_running("functional mode");

    // Assert reset in mid-cycle: nothing changes before the pin register's edge
    #1;
    earlier = state();
    rst_n = 1'b0;
    #1;
    expect_unchanged("functional mode, rst_n low", earlier);
    @(posedge clk);
    #1;
    expect_reset("functional mode, after the pin register");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);
    expect_running("functional mode, second run");

    // Capture in test mode: rst_n resets the flip-flops at once
    $display("tb: test mode, scan_en low");
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    expect_running("test mode before reset");
    #1;
    rst_n = 1'b0;
    #1;
    expect_reset("test mode, rst_n low with no clock edge");
    if (u_dut.rst_pin_q !== 1'b1) begin
      fail("test mode: the pin register cleared before its edge");
    end
    repeat (2) @(negedge clk);
    expect_reset("test mode, rst_n held low");

    // Release in test mode: the first edge loads normally although the pin register was low before it
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (phase() !== 4'(MULTIPLIERS)) begin
      fail("test mode: release waited for the pin register");
    end
    repeat (400) @(negedge clk);
    expect_running("test mode, after release");

    // A captured zero in the pin register must not reset anything in test mode
    force u_dut.rst_pin_q = 1'b0;
    count = slot_count();
    repeat (4) @(negedge clk);
    if (slot_count() == count || u_dut.u_core_sequencer.reorder_word == 32'd0) begin
      fail("test mode: a zero in the pin register reset the partition");
    end
    release u_dut.rst_pin_q;

    // Shift: no reset acts, in functional or test mode
    $display("tb: scan_en high");
    traffic = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    #1;
    earlier = state();
    rst_n = 1'b0;
    #1;
    expect_unchanged("scan_en high, rst_n low", earlier);
    count = slot_count();
    repeat (4) @(negedge clk);
    if (u_dut.rst_pin_q !== 1'b0) begin
      fail("scan_en high: the pin register did not take rst_n");
    end
    if (slot_count() == count || slot_count() == 9'd0) begin
      fail("scan_en high, functional mode: a reset acted");
    end
    test_mode = 1'b1;
    #1;
    count = slot_count();
    repeat (4) @(negedge clk);
    if (slot_count() == count || slot_count() == 9'd0) begin
      fail("scan_en high, test mode: a reset acted");
    end

    // Back to capture with rst_n still low: the reset acts at once
    scan_en = 1'b0;
    #1;
    expect_reset("scan_en falls in test mode with rst_n low");

    // Leave test mode and run normally again
    test_mode = 1'b0;
    repeat (3) @(negedge clk);
    expect_reset("functional mode, rst_n low");
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (400) @(negedge clk);
    expect_running("functional mode, last run");

    if (errors == 0) begin
      $display("tb: PASS");
    end else begin
      $error("tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

// Clock gate probe: counts gated edges inside the reset window
module gate_reset_probe (
  input logic gated_clk
);

  int edges = 0;

  always @(posedge gated_clk) begin
    if (tb.reset_window) begin
      edges++;
    end
  end

  always @(tb.reset_window_end) begin
    tb.gate_result($sformatf("%m"), edges);
  end

endmodule
