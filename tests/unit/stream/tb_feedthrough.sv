// Feedthrough testbench

module tb;

  logic [13:0] thru_beam_in_east;
  logic [13:0] thru_beam_in_west;
  logic [18:0] thru_subband_in_east;
  logic [18:0] thru_subband_in_west;
  logic [13:0] thru_beam_out_west;
  logic [13:0] thru_beam_out_east;
  logic [18:0] thru_subband_out_west;
  logic [18:0] thru_subband_out_east;

  int errors = 0;

  feedthrough u_dut (
    .thru_beam_in_east    (thru_beam_in_east),
    .thru_beam_in_west    (thru_beam_in_west),
    .thru_subband_in_east (thru_subband_in_east),
    .thru_subband_in_west (thru_subband_in_west),
    .thru_beam_out_west   (thru_beam_out_west),
    .thru_beam_out_east   (thru_beam_out_east),
    .thru_subband_out_west(thru_subband_out_west),
    .thru_subband_out_east(thru_subband_out_east)
  );

  initial begin
    $display("feedthrough: walking ones and random words");
    for (int n = 0; n < 200; n++) begin
      if (n < 19) begin
        thru_beam_in_east = 14'(1 << n);
        thru_subband_in_east = 19'(1 << n);
        thru_beam_out_west = 14'(1 << (18 - n));
        thru_subband_out_west = 19'(1 << (18 - n));
      end else begin
        thru_beam_in_east = 14'($urandom);
        thru_subband_in_east = 19'($urandom);
        thru_beam_out_west = 14'($urandom);
        thru_subband_out_west = 19'($urandom);
      end
      #1;
      if (thru_beam_in_west !== thru_beam_in_east || thru_subband_in_west !== thru_subband_in_east ||
          thru_beam_out_east !== thru_beam_out_west || thru_subband_out_east !== thru_subband_out_west) begin
        errors++;
        $error("word %0d differs after the feedthrough", n);
      end
    end
    if (errors != 0) begin
      $fatal(1, "feedthrough: FAIL with %0d errors", errors);
    end
    $display("feedthrough: PASS");
    $finish;
  end

endmodule
