// SRAM wrapper testbench

module tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic [7:0]  a_address = 8'd0;
  logic [31:0] a_write_data = 32'd0;
  logic [31:0] a_write_mask = 32'd0;
  logic [31:0] a_read_data;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic [7:0]  b_address = 8'd0;
  logic [31:0] b_write_data = 32'd0;
  logic [31:0] b_write_mask = 32'd0;
  logic [31:0] b_read_data;

  int errors = 0;
  logic [31:0] image [256];

  always #5 clk = !clk;

  sram_2p_256x32 u_dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (a_enable),
    .a_write     (a_write),
    .a_address   (a_address),
    .a_write_data(a_write_data),
    .a_write_mask(a_write_mask),
    .a_read_data (a_read_data),
    .b_enable    (b_enable),
    .b_write     (b_write),
    .b_address   (b_address),
    .b_write_data(b_write_data),
    .b_write_mask(b_write_mask),
    .b_read_data (b_read_data)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endtask

  // Present one cycle on both ports, then idle them
  // Inputs change and read data is checked 4 ns after the edge, clear of the kit model's hold and output delay.
  task automatic access(input bit a_on, input bit a_wr, input int a_addr, input logic [31:0] a_data,
                        input logic [31:0] a_mask, input bit b_on, input bit b_wr, input int b_addr,
                        input logic [31:0] b_data, input logic [31:0] b_mask);
    a_enable = a_on;
    a_write = a_wr;
    a_address = 8'(a_addr);
    a_write_data = a_data;
    a_write_mask = a_mask;
    b_enable = b_on;
    b_write = b_wr;
    b_address = 8'(b_addr);
    b_write_data = b_data;
    b_write_mask = b_mask;
    @(posedge clk);
    #4;
    a_enable = 1'b0;
    b_enable = 1'b0;
  endtask

  // Read one word on a port and compare it with the image
  task automatic read_check(input bit port_b, input int address);
    logic [31:0] value;

    if (port_b) begin
      access(1'b0, 1'b0, 0, '0, '0, 1'b1, 1'b0, address, '0, '0);
    end else begin
      access(1'b1, 1'b0, address, '0, '0, 1'b0, 1'b0, 0, '0, '0);
    end
    value = port_b ? b_read_data : a_read_data;
    if (value !== image[address]) begin
      fail($sformatf("port %s word %0d reads %h, expected %h", port_b ? "B" : "A", address, value, image[address]));
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #4;

    // Fill every word from port A, half by half
    $display("sram: masked writes on port A, reads on port B");
    for (int address = 0; address < 256; address++) begin
      image[address] = $urandom;
      access(1'b1, 1'b1, address, {16'hdead, image[address][15:0]}, 32'h0000_ffff, 1'b0, 1'b0, 0, '0, '0);
      access(1'b1, 1'b1, address, {image[address][31:16], 16'hbeef}, 32'hffff_0000, 1'b0, 1'b0, 0, '0, '0);
    end
    for (int address = 0; address < 256; address++) begin
      read_check(1'b1, address);
    end

    // Write on B while A reads another word
    $display("sram: port B writes while port A reads another word");
    for (int n = 0; n < 200; n++) begin
      int write_address;
      int read_address;
      logic [31:0] data;

      write_address = $urandom_range(255);
      read_address = (write_address + 1 + $urandom_range(253)) % 256;
      data = $urandom;
      access(1'b1, 1'b0, read_address, '0, '0, 1'b1, 1'b1, write_address, data, 32'hffff_ffff);
      if (a_read_data !== image[read_address]) begin
        fail($sformatf("port A word %0d reads %h during a write elsewhere", read_address, a_read_data));
      end
      image[write_address] = data;
    end

    // Both ports read one word
    $display("sram: both ports read the same word");
    for (int n = 0; n < 50; n++) begin
      int address;

      address = $urandom_range(255);
      access(1'b1, 1'b0, address, '0, '0, 1'b1, 1'b0, address, '0, '0);
      if (a_read_data !== image[address] || b_read_data !== image[address]) begin
        fail($sformatf("word %0d reads %h and %h", address, a_read_data, b_read_data));
      end
    end

    // Scan shift: random port activity, same-word collisions included, must neither write nor assert
    $display("sram: random port activity with scan_en high");
    scan_en = 1'b1;
    for (int n = 0; n < 300; n++) begin
      int address;

      address = $urandom_range(255);
      access(1'b1, 1'($urandom), address, $urandom, 32'hffff_ffff, 1'b1, 1'($urandom), n % 2 == 0 ? address : $urandom,
             $urandom, 32'hffff_ffff);
    end
    scan_en = 1'b0;
    @(posedge clk);
    #4;
    for (int address = 0; address < 256; address++) begin
      read_check(1'b0, address);
    end

    // Same-word write and read in functional mode must fire the assertion
    if ($test$plusargs("collision")) begin
      $display("sram: port A reads the word that port B writes");
      access(1'b1, 1'b0, 77, '0, '0, 1'b1, 1'b1, 77, 32'h1234_5678, 32'hffff_ffff);
      repeat (2) @(posedge clk);
      $display("sram: collision run ends, the wrapper's assertion must have fired");
      $finish;
    end

    if (errors != 0) begin
      $fatal(1, "sram: FAIL with %0d errors", errors);
    end
    $display("sram: PASS");
    $finish;
  end

endmodule
