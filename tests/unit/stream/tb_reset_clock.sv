// Reset synchronizer and clock gate testbench

module tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sync_rst_n;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  int errors = 0;
  int gated_edges = 0;
  int expected_edges = 0;

  always #5 clk = !clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(sync_rst_n)
  );

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Count the clock edges that the gate must pass
  always @(posedge clk) begin
    if (enable || scan_en) begin
      expected_edges++;
    end
  end

  initial begin
    // Release in mid-cycle: the synchronized reset rises at the second rising edge
    $display("reset_sync: release and asynchronous assertion");
    repeat (3) @(posedge clk);
    if (sync_rst_n !== 1'b0) begin
      fail("synchronized reset not asserted");
    end
    #2;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (sync_rst_n !== 1'b0) begin
      fail("synchronized reset released after one edge");
    end
    @(posedge clk);
    #1;
    if (sync_rst_n !== 1'b1) begin
      fail("synchronized reset not released after two edges");
    end
    #2;
    rst_n = 1'b0;
    #1;
    if (sync_rst_n !== 1'b0) begin
      fail("synchronized reset not asserted without a clock edge");
    end
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Gate the clock with enable, and pass it while scan_en is high
    $display("clock_gate: enable and scan_en patterns");
    gated_edges = 0;
    expected_edges = 0;
    for (int n = 0; n < 400; n++) begin
      #1;
      enable = 1'($urandom);
      scan_en = $urandom_range(7) == 0;
      @(posedge clk);
    end
    #1;
    enable = 1'b0;
    scan_en = 1'b0;
    repeat (2) @(posedge clk);
    $display("clock_gate: %0d gated edges, %0d expected", gated_edges, expected_edges);
    if (gated_edges != expected_edges) begin
      fail("gated clock edges differ from the enabled cycles");
    end

    if (errors != 0) begin
      $fatal(1, "reset and clock: FAIL with %0d errors", errors);
    end
    $display("reset and clock: PASS");
    $finish;
  end

endmodule
