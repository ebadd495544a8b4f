// Upstream sub-band register

module subband_tx #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tx_data,
  input  logic        tx_frame,
  input  logic        control_ready,
  input  logic [11:0] control_word,
  output logic        control_pop,
  output logic        subband_out_valid,
  output logic        subband_out_control,
  output logic        subband_out_frame,
  output logic [15:0] subband_out_data
);

  logic       sample_slot;
  logic       control_slot;
  logic [4:0] unused_position;
  logic [2:0] unused_block;
  logic       unused_page;

  // Track slot timebase
  slot_generator #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_slot_generator (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_slot (sample_slot),
    .control_slot(control_slot),
    .position    (unused_position),
    .block       (unused_block),
    .page        (unused_page)
  );

  // Forward a queued control word in each control slot
  assign control_pop = control_slot && control_ready;

  // Load output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subband_out_valid <= 1'b0;
      subband_out_control <= 1'b0;
      subband_out_frame <= 1'b0;
      subband_out_data <= 16'd0;
    end else if (sample_slot) begin
      subband_out_valid <= 1'b1;
      subband_out_control <= 1'b0;
      subband_out_frame <= tx_frame;
      subband_out_data <= tx_data;
    end else if (control_pop) begin
      subband_out_valid <= 1'b1;
      subband_out_control <= 1'b1;
      subband_out_frame <= 1'b0;
      subband_out_data <= {4'd0, control_word};
    end else begin
      subband_out_valid <= 1'b0;
      subband_out_control <= 1'b0;
      subband_out_frame <= 1'b0;
      subband_out_data <= 16'd0;
    end
  end

endmodule
