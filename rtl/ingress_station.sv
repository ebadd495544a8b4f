// Beam ingress station

module ingress_station (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  ingress_valid,
  input  logic [3:0]  ingress_control,
  input  logic [47:0] ingress_data,
  output logic [3:0]  beam_valid,
  output logic [3:0]  beam_control,
  output logic [47:0] beam_data
);

  // Register every beam at the east edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beam_valid <= 4'd0;
      beam_control <= 4'd0;
      beam_data <= 48'd0;
    end else begin
      beam_valid <= ingress_valid;
      beam_control <= ingress_control;
      beam_data <= ingress_data;
    end
  end

endmodule
