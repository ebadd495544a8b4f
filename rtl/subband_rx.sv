// Downstream sub-band register

module subband_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        subband_in_valid,
  input  logic        subband_in_control,
  input  logic        subband_in_frame,
  input  logic [15:0] subband_in_data,
  output logic        rx_strobe,
  output logic        rx_frame,
  output logic [15:0] rx_data,
  output logic        status_strobe,
  output logic [12:0] status_word
);

  logic        pin_valid;
  logic        pin_control;
  logic        pin_frame;
  logic [15:0] pin_data;
  logic [2:0]  unused_status_high;

  // Register pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_control <= 1'b0;
      pin_frame <= 1'b0;
      pin_data <= 16'd0;
    end else begin
      pin_valid <= subband_in_valid;
      pin_control <= subband_in_control;
      pin_frame <= subband_in_frame;
      pin_data <= subband_in_data;
    end
  end

  // Split samples from status words
  assign rx_strobe = pin_valid && !pin_control;
  assign rx_frame = pin_frame;
  assign rx_data = pin_data;
  assign status_strobe = pin_valid && pin_control;
  assign status_word = pin_data[12:0];
  assign unused_status_high = pin_data[15:13];

endmodule
