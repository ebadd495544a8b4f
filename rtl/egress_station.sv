// Beam egress station

module egress_station (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  beam_valid,
  input  logic [3:0]  beam_control,
  input  logic [47:0] beam_data,
  output logic [3:0]  egress_valid,
  output logic [3:0]  egress_control,
  output logic [47:0] egress_data
);

  // Register every beam at the east edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      egress_valid <= 4'd0;
      egress_control <= 4'd0;
      egress_data <= 48'd0;
    end else begin
      egress_valid <= beam_valid;
      egress_control <= beam_control;
      egress_data <= beam_data;
    end
  end

endmodule
