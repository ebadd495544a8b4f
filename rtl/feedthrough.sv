// Feedthroughs

module feedthrough (
  input  logic [13:0] thru_beam_in_east,
  output logic [13:0] thru_beam_in_west,
  input  logic [18:0] thru_subband_in_east,
  output logic [18:0] thru_subband_in_west,
  input  logic [13:0] thru_beam_out_west,
  output logic [13:0] thru_beam_out_east,
  input  logic [18:0] thru_subband_out_west,
  output logic [18:0] thru_subband_out_east
);

  // Pass buses across the partition
  assign thru_beam_in_west = thru_beam_in_east;
  assign thru_subband_in_west = thru_subband_in_east;
  assign thru_beam_out_east = thru_beam_out_west;
  assign thru_subband_out_east = thru_subband_out_west;

endmodule
