// Four-state reset check

`timescale 1ns / 1ps

package check_reset_x_pkg;
  bit    armed;
  int    probes;
  int    faults;
  string phase = "power-up";
endpackage

// Report a value that is unknown while its qualifier is set
module check_reset_x_probe #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             when,
  input logic [WIDTH-1:0] value
);

  initial begin
    check_reset_x_pkg::probes++;
  end

  always @(negedge clk) begin
    if (check_reset_x_pkg::armed && ($isunknown(when) || (when && $isunknown(value)))) begin
      check_reset_x_pkg::faults++;
      if (check_reset_x_pkg::faults <= 20) begin
        $error("check_reset_x: %m: %s unknown in %s (qualifier %b, value %b)", NAME, check_reset_x_pkg::phase,
            when, value);
      end
    end
  end

endmodule

// Spine
bind channelizer check_reset_x_probe #(.NAME("resets"), .WIDTH(4)) u_probe_resets (
  .clk(clk), .when(1'b1), .value({synchronized_reset_n, reset_match, spine_reset_n, partition_reset_n}));
bind channelizer check_reset_x_probe #(.NAME("timebase"), .WIDTH(10)) u_probe_timebase (
  .clk(clk), .when(1'b1), .value({sample_slot, position, block, page}));
bind channelizer check_reset_x_probe #(.NAME("upstream valid, control and frame"), .WIDTH(12)) u_probe_upstream (
  .clk(clk), .when(1'b1),
  .value({spine_upstream[0][18:16], spine_upstream[1][18:16], spine_upstream[2][18:16], spine_upstream[3][18:16]}));
bind channelizer check_reset_x_probe #(.NAME("bank enables"), .WIDTH(8)) u_probe_banks (
  .clk(clk), .when(1'b1), .value({bank_write_enable, bank_read_enable}));
bind channelizer check_reset_x_probe #(.NAME("parser results"), .WIDTH(24)) u_probe_parsers (
  .clk(clk), .when(1'b1), .value({control_valid, schedule_write, routing_write, commit, bad_packet, truncated}));
bind channelizer check_reset_x_probe #(.NAME("active tables"), .WIDTH(768)) u_probe_tables (
  .clk(clk), .when(1'b1), .value({active_schedule, active_routing}));
bind channelizer check_reset_x_probe #(.NAME("status word"), .WIDTH(13)) u_probe_status (
  .clk(clk), .when(1'b1), .value({status_valid, status_word}));
bind channelizer check_reset_x_probe #(.NAME("read sequencers"), .WIDTH(48)) u_probe_read (
  .clk(clk), .when(1'b1),
  .value({read_bank, read_pair, sample_valid, sample_frame, sample_bank, sample_half, sample_zero, sample_negate}));
bind channelizer check_reset_x_probe #(.NAME("downstream valid, control and frame"), .WIDTH(12)) u_probe_downstream (
  .clk(clk), .when(1'b1), .value({downstream_valid, downstream_control, downstream_frame}));
bind channelizer check_reset_x_probe #(.NAME("egress valid and control from the partitions"), .WIDTH(8))
  u_probe_station (
  .clk(clk), .when(1'b1),
  .value({station_egress[0][13:12], station_egress[1][13:12], station_egress[2][13:12], station_egress[3][13:12]}));

// Partition
bind beam_port check_reset_x_probe #(.NAME("resets"), .WIDTH(2)) u_probe_resets (
  .clk(clk), .when(1'b1), .value({rst_pin_q, local_rst_n}));
bind beam_port check_reset_x_probe #(.NAME("ingress strobes and flags"), .WIDTH(6)) u_probe_ingress (
  .clk(clk), .when(1'b1),
  .value({sample_strobe, control_ready, control_pop, underrun_flag, overrun_flag, control_overflow_flag}));
bind beam_port check_reset_x_probe #(.NAME("core strobes"), .WIDTH(8)) u_probe_core (
  .clk(clk), .when(1'b1),
  .value({block_start, history_write, history_read, state_read, fold_write, input_read, analysis_valid,
      synthesis_valid}));
bind beam_port check_reset_x_probe #(.NAME("history write address"), .WIDTH(8)) u_probe_history_write (
  .clk(clk), .when(history_write), .value(history_write_address));
bind beam_port check_reset_x_probe #(.NAME("history read address"), .WIDTH(8)) u_probe_history_read (
  .clk(clk), .when(history_read), .value(history_read_address));
bind beam_port check_reset_x_probe #(.NAME("state read address"), .WIDTH(8)) u_probe_state_read (
  .clk(clk), .when(state_read), .value(state_read_address));
bind beam_port check_reset_x_probe #(.NAME("fold pair"), .WIDTH(3)) u_probe_fold (
  .clk(clk), .when(fold_write), .value(fold_pair));
bind beam_port check_reset_x_probe #(.NAME("input word"), .WIDTH(4)) u_probe_input (
  .clk(clk), .when(input_read), .value(input_word));
bind beam_port check_reset_x_probe #(.NAME("analysis band"), .WIDTH(4)) u_probe_analysis (
  .clk(clk), .when(analysis_valid), .value(analysis_band));
bind beam_port check_reset_x_probe #(.NAME("synthesis band"), .WIDTH(4)) u_probe_synthesis (
  .clk(clk), .when(synthesis_valid), .value(synthesis_band));
bind beam_port check_reset_x_probe #(.NAME("sub-band receive strobes"), .WIDTH(2)) u_probe_receive (
  .clk(clk), .when(1'b1), .value({rx_strobe, status_strobe}));
bind beam_port check_reset_x_probe #(.NAME("received frame"), .WIDTH(1)) u_probe_receive_frame (
  .clk(clk), .when(rx_strobe), .value(rx_frame));
bind beam_port check_reset_x_probe #(.NAME("received status word"), .WIDTH(12)) u_probe_receive_status (
  .clk(clk), .when(status_strobe), .value(status_word));
bind beam_port check_reset_x_probe #(.NAME("transmit frame"), .WIDTH(1)) u_probe_transmit (
  .clk(clk), .when(1'b1), .value(tx_frame));
bind beam_port check_reset_x_probe #(.NAME("output ports"), .WIDTH(36)) u_probe_outputs (
  .clk(clk), .when(1'b1),
  .value({beam_out_valid, beam_out_control, beam_out_data, subband_out_valid, subband_out_control, subband_out_frame,
      subband_out_data}));

// Units in both levels
bind slot_generator check_reset_x_probe #(.NAME("slot phase and count"), .WIDTH(13)) u_probe_slots (
  .clk(clk), .when(1'b1), .value({phase, slot_count}));
bind ingress check_reset_x_probe #(.NAME("buffer and queue state"), .WIDTH(12)) u_probe_buffers (
  .clk(clk), .when(1'b1),
  .value({buffer_count, buffer_read_index, buffer_write_index, stream_started, queue_count, queue_read_index,
      queue_write_index}));
bind egress check_reset_x_probe #(.NAME("status pending"), .WIDTH(1)) u_probe_pending (
  .clk(clk), .when(1'b1), .value(status_pending));
bind config_parser check_reset_x_probe #(.NAME("packet state"), .WIDTH(5)) u_probe_packet (
  .clk(clk), .when(1'b1), .value({packet_open, packet_kind, word_count}));

// SRAM accesses
// Write data is left to the egress check: state written from input blocks of before the reset is unknown at
// power-up by design, and reaches only output blocks that the egress holds at zero.
bind sram_2p_256x32 check_reset_x_probe #(.NAME("macro enables"), .WIDTH(2)) u_probe_enables (
  .clk(clk), .when(1'b1), .value({a_macro_enable, b_macro_enable}));
bind sram_2p_256x32 check_reset_x_probe #(.NAME("port A access"), .WIDTH(9)) u_probe_port_a (
  .clk(clk), .when(a_macro_enable), .value({a_write, a_address}));
bind sram_2p_256x32 check_reset_x_probe #(.NAME("port B access"), .WIDTH(9)) u_probe_port_b (
  .clk(clk), .when(b_macro_enable), .value({b_write, b_address}));

module check_reset_x;

  localparam real PERIOD = 7.2727;
  localparam int  RESET_EDGES = 5;
  localparam int  CYCLES = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  ingress_valid = 'x;
  logic [3:0]  ingress_control = 'x;
  logic [47:0] ingress_data = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [3:0]  egress_valid;
  wire  [3:0]  egress_control;
  wire  [47:0] egress_data;
  wire  [7:0]  scan_out;

  int cycle = -1;
  int output_faults = 0;
  int samples [4];
  int status_words [4];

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

  // Check the ports in the middle of every cycle
  always @(negedge clk) begin
    if (check_reset_x_pkg::armed) begin
      if ($isunknown({egress_valid, egress_control, egress_data, scan_out})) begin
        output_faults++;
        if (output_faults <= 20) begin
          $error("check_reset_x: unknown output in %s: egress_valid %b egress_control %b scan_out %b egress_data %h",
              check_reset_x_pkg::phase, egress_valid, egress_control, scan_out, egress_data);
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (egress_valid[b] === 1'b1 && egress_control[b] === 1'b0) begin
          samples[b]++;
        end
        if (egress_valid[b] === 1'b1 && egress_control[b] === 1'b1) begin
          status_words[b]++;
        end
      end
    end
  end

  initial begin
    // Power up from unknown state with rst_n low and the ingress ports unknown
    // Arm the checks once the first edge has sampled rst_n low
    // The partitions' pin registers and the spine's matching register need that edge before the resets act.
    @(posedge clk);
    @(negedge clk);
    check_reset_x_pkg::phase = "reset";
    check_reset_x_pkg::armed = 1'b1;
    $display("check_reset_x: rst_n low from power-up, %0d probes armed after the first edge",
        check_reset_x_pkg::probes);
    repeat (RESET_EDGES - 1) begin
      @(posedge clk);
    end

    // Release between edges; cycle 0 ends three edges after the first that samples rst_n high
    @(negedge clk);
    rst_n = 1'b1;
    $display("check_reset_x: rst_n released after %0d edges", RESET_EDGES);
    repeat (3) begin
      @(posedge clk);
    end
    check_reset_x_pkg::phase = "cycle 0";

    // Run every beam at the slot rate from cycle 0, samples in even cycles
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      check_reset_x_pkg::phase = $sformatf("cycle %0d", cycle);
      scan_in = 8'd0;
      for (int b = 0; b < 4; b++) begin
        ingress_valid[b] = (cycle % 2 == 0);
        ingress_control[b] = 1'b0;
        ingress_data[12 * b +: 12] = (cycle % 2 == 0) ? 12'($urandom) : 12'd0;
      end
      if (cycle % 500 == 0) begin
        $display("check_reset_x: cycle %0d, %0d unknown outputs, %0d unknown probe values so far", cycle,
            output_faults, check_reset_x_pkg::faults);
      end
      @(posedge clk);
    end

    // Require traffic at the egress, so that known idle words alone cannot pass
    for (int b = 0; b < 4; b++) begin
      $display("check_reset_x: beam %0d sent %0d samples and %0d status words", b, samples[b], status_words[b]);
      if (samples[b] == 0 || status_words[b] == 0) begin
        output_faults++;
        $error("check_reset_x: beam %0d carried no sample or no status word", b);
      end
    end

    if (check_reset_x_pkg::probes == 0 || output_faults != 0 || check_reset_x_pkg::faults != 0) begin
      $display("check_reset_x: FAIL (%0d unknown outputs or missing traffic, %0d unknown probe values, %0d probes)",
          output_faults, check_reset_x_pkg::faults, check_reset_x_pkg::probes);
    end else begin
      $display("check_reset_x: PASS (%0d probes and all outputs known from the first reset edge to cycle %0d)",
          check_reset_x_pkg::probes, CYCLES - 1);
    end
    $finish;
  end

endmodule
