// Beam port partition

module beam_port #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        beam_in_valid,
  input  logic        beam_in_control,
  input  logic [11:0] beam_in_data,
  output logic        beam_out_valid,
  output logic        beam_out_control,
  output logic [11:0] beam_out_data,
  input  logic        subband_in_valid,
  input  logic        subband_in_control,
  input  logic        subband_in_frame,
  input  logic [15:0] subband_in_data,
  output logic        subband_out_valid,
  output logic        subband_out_control,
  output logic        subband_out_frame,
  output logic [15:0] subband_out_data,
  input  logic [13:0] thru_beam_in_east,
  output logic [13:0] thru_beam_in_west,
  input  logic [18:0] thru_subband_in_east,
  output logic [18:0] thru_subband_in_west,
  input  logic [13:0] thru_beam_out_west,
  output logic [13:0] thru_beam_out_east,
  input  logic [18:0] thru_subband_out_west,
  output logic [18:0] thru_subband_out_east
);

  logic        rst_pin_q;
  logic        local_rst_n;

  logic        sample_strobe;
  logic [11:0] sample_data;
  logic        control_ready;
  logic [11:0] control_word;
  logic        control_pop;
  logic        underrun_flag;
  logic        overrun_flag;
  logic        control_overflow_flag;

  logic        rx_strobe;
  logic        rx_frame;
  logic [15:0] rx_data;
  logic        status_strobe;
  logic [12:0] status_word;
  logic        flags_clear;
  logic [15:0] tx_data;
  logic        tx_frame;
  logic [11:0] egress_data;

  logic        block_start;
  logic        history_write;
  logic [7:0]  history_write_address;
  logic [23:0] history_write_data;
  logic        history_read;
  logic [7:0]  history_read_address;
  logic [23:0] history_read_data;
  logic        state_read;
  logic [7:0]  state_read_address;
  logic [31:0] state_read_data;
  logic        fold_write;
  logic [2:0]  fold_pair;
  logic [31:0] fold_low;
  logic [31:0] fold_high;
  logic        input_read;
  logic [3:0]  input_word;
  logic [31:0] input_data;
  logic        analysis_valid;
  logic [3:0]  analysis_band;
  logic [17:0] analysis_real;
  logic [17:0] analysis_imag;
  logic        synthesis_valid;
  logic [3:0]  synthesis_band;
  logic [17:0] synthesis_real;
  logic [17:0] synthesis_imag;

  logic        analysis_a_enable;
  logic        analysis_a_write;
  logic [7:0]  analysis_a_address;
  logic [31:0] analysis_a_write_data;
  logic [31:0] analysis_a_write_mask;
  logic [31:0] analysis_a_read_data;
  logic        analysis_b_enable;
  logic        analysis_b_write;
  logic [7:0]  analysis_b_address;
  logic [31:0] analysis_b_write_data;
  logic [31:0] analysis_b_write_mask;
  logic [31:0] analysis_b_read_data;
  logic        synthesis_a_enable;
  logic        synthesis_a_write;
  logic [7:0]  synthesis_a_address;
  logic [31:0] synthesis_a_write_data;
  logic [31:0] synthesis_a_write_mask;
  logic [31:0] synthesis_a_read_data;
  logic        synthesis_b_enable;
  logic        synthesis_b_write;
  logic [7:0]  synthesis_b_address;
  logic [31:0] synthesis_b_write_data;
  logic [31:0] synthesis_b_write_mask;
  logic [31:0] synthesis_b_read_data;
  logic [7:0]  unused_history_high;
  logic [3:0]  unused_scan_in;

  // Register reset at the pin
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  // Select the local reset
  // Shift holds every reset inactive; capture in test mode takes the pin directly, so that a pattern bit in
  // the pin register cannot clear the other flip-flops.
  assign local_rst_n = scan_en || (test_mode ? rst_n : rst_pin_q);

  // Leave scan ports to the scan insertion
  assign scan_out = 4'd0;
  assign unused_scan_in = scan_in;

  ingress #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .beam_in_valid        (beam_in_valid),
    .beam_in_control      (beam_in_control),
    .beam_in_data         (beam_in_data),
    .sample_strobe        (sample_strobe),
    .sample_data          (sample_data),
    .control_ready        (control_ready),
    .control_word         (control_word),
    .control_pop          (control_pop),
    .flags_clear          (flags_clear),
    .underrun_flag        (underrun_flag),
    .overrun_flag         (overrun_flag),
    .control_overflow_flag(control_overflow_flag)
  );

  analysis_window #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_analysis_window (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .sample_strobe        (sample_strobe),
    .sample_data          (sample_data),
    .history_write        (history_write),
    .history_write_address(history_write_address),
    .history_write_data   (history_write_data),
    .history_read         (history_read),
    .history_read_address (history_read_address),
    .history_read_data    (history_read_data),
    .fold_write           (fold_write),
    .fold_pair            (fold_pair),
    .fold_low             (fold_low),
    .fold_high            (fold_high)
  );

  dct4_core #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_dct4_core (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .fold_write     (fold_write),
    .fold_pair      (fold_pair),
    .fold_low       (fold_low),
    .fold_high      (fold_high),
    .input_read     (input_read),
    .input_word     (input_word),
    .input_data     (input_data),
    .analysis_valid (analysis_valid),
    .analysis_band  (analysis_band),
    .analysis_real  (analysis_real),
    .analysis_imag  (analysis_imag),
    .synthesis_valid(synthesis_valid),
    .synthesis_band (synthesis_band),
    .synthesis_real (synthesis_real),
    .synthesis_imag (synthesis_imag)
  );

  core_sequencer #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_core_sequencer (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .scan_en               (scan_en),
    .block_start           (block_start),
    .history_write         (history_write),
    .history_write_address (history_write_address),
    .history_write_data    (history_write_data),
    .history_read          (history_read),
    .history_read_address  (history_read_address),
    .history_read_data     (history_read_data),
    .state_read            (state_read),
    .state_read_address    (state_read_address),
    .state_read_data       (state_read_data),
    .input_read            (input_read),
    .input_word            (input_word),
    .input_data            (input_data),
    .analysis_valid        (analysis_valid),
    .analysis_band         (analysis_band),
    .analysis_real         (analysis_real),
    .analysis_imag         (analysis_imag),
    .synthesis_valid       (synthesis_valid),
    .synthesis_band        (synthesis_band),
    .synthesis_real        (synthesis_real[17:2]),
    .synthesis_imag        (synthesis_imag),
    .tx_data               (tx_data),
    .tx_frame              (tx_frame),
    .rx_strobe             (rx_strobe),
    .rx_frame              (rx_frame),
    .rx_data               (rx_data),
    .analysis_a_enable     (analysis_a_enable),
    .analysis_a_write      (analysis_a_write),
    .analysis_a_address    (analysis_a_address),
    .analysis_a_write_data (analysis_a_write_data),
    .analysis_a_write_mask (analysis_a_write_mask),
    .analysis_a_read_data  (analysis_a_read_data),
    .analysis_b_enable     (analysis_b_enable),
    .analysis_b_write      (analysis_b_write),
    .analysis_b_address    (analysis_b_address),
    .analysis_b_write_data (analysis_b_write_data),
    .analysis_b_write_mask (analysis_b_write_mask),
    .analysis_b_read_data  (analysis_b_read_data[23:0]),
    .synthesis_a_enable    (synthesis_a_enable),
    .synthesis_a_write     (synthesis_a_write),
    .synthesis_a_address   (synthesis_a_address),
    .synthesis_a_write_data(synthesis_a_write_data),
    .synthesis_a_write_mask(synthesis_a_write_mask),
    .synthesis_a_read_data (synthesis_a_read_data),
    .synthesis_b_enable    (synthesis_b_enable),
    .synthesis_b_write     (synthesis_b_write),
    .synthesis_b_address   (synthesis_b_address),
    .synthesis_b_write_data(synthesis_b_write_data),
    .synthesis_b_write_mask(synthesis_b_write_mask),
    .synthesis_b_read_data (synthesis_b_read_data)
  );

  assign unused_history_high = analysis_b_read_data[31:24];

  synthesis_window #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_synthesis_window (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .result_valid      (synthesis_valid),
    .result_band       (synthesis_band),
    .result_real_low   (synthesis_real[1:0]),
    .result_imag_low   (synthesis_imag[1:0]),
    .state_read        (state_read),
    .state_read_address(state_read_address),
    .state_read_data   (state_read_data),
    .egress_data       (egress_data)
  );

  subband_tx #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_subband_tx (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .tx_data            (tx_data),
    .tx_frame           (tx_frame),
    .control_ready      (control_ready),
    .control_word       (control_word),
    .control_pop        (control_pop),
    .subband_out_valid  (subband_out_valid),
    .subband_out_control(subband_out_control),
    .subband_out_frame  (subband_out_frame),
    .subband_out_data   (subband_out_data)
  );

  subband_rx u_subband_rx (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .subband_in_valid  (subband_in_valid),
    .subband_in_control(subband_in_control),
    .subband_in_frame  (subband_in_frame),
    .subband_in_data   (subband_in_data),
    .rx_strobe         (rx_strobe),
    .rx_frame          (rx_frame),
    .rx_data           (rx_data),
    .status_strobe     (status_strobe),
    .status_word       (status_word)
  );

  egress #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_egress (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .egress_data          (egress_data),
    .status_strobe        (status_strobe),
    .status_word          (status_word),
    .underrun_flag        (underrun_flag),
    .overrun_flag         (overrun_flag),
    .control_overflow_flag(control_overflow_flag),
    .flags_clear          (flags_clear),
    .beam_out_valid       (beam_out_valid),
    .beam_out_control     (beam_out_control),
    .beam_out_data        (beam_out_data)
  );

  feedthrough u_feedthrough (
    .thru_beam_in_east    (thru_beam_in_east),
    .thru_beam_in_west    (thru_beam_in_west),
    .thru_subband_in_east (thru_subband_in_east),
    .thru_subband_in_west (thru_subband_in_west),
    .thru_beam_out_west   (thru_beam_out_west),
    .thru_beam_out_east   (thru_beam_out_east),
    .thru_subband_out_west(thru_subband_out_west),
    .thru_subband_out_east(thru_subband_out_east)
  );

  sram_2p_256x32 u_sram_analysis (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (analysis_a_enable),
    .a_write     (analysis_a_write),
    .a_address   (analysis_a_address),
    .a_write_data(analysis_a_write_data),
    .a_write_mask(analysis_a_write_mask),
    .a_read_data (analysis_a_read_data),
    .b_enable    (analysis_b_enable),
    .b_write     (analysis_b_write),
    .b_address   (analysis_b_address),
    .b_write_data(analysis_b_write_data),
    .b_write_mask(analysis_b_write_mask),
    .b_read_data (analysis_b_read_data)
  );

  sram_2p_256x32 u_sram_synthesis (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (synthesis_a_enable),
    .a_write     (synthesis_a_write),
    .a_address   (synthesis_a_address),
    .a_write_data(synthesis_a_write_data),
    .a_write_mask(synthesis_a_write_mask),
    .a_read_data (synthesis_a_read_data),
    .b_enable    (synthesis_b_enable),
    .b_write     (synthesis_b_write),
    .b_address   (synthesis_b_address),
    .b_write_data(synthesis_b_write_data),
    .b_write_mask(synthesis_b_write_mask),
    .b_read_data (synthesis_b_read_data)
  );

endmodule
