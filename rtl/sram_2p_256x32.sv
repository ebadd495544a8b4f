// Two-port 256x32 SRAM

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_write_mask,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_write_mask,
  output logic [31:0] b_read_data
);

  logic a_macro_enable;
  logic b_macro_enable;

  // Hold both ports idle during scan shift
  assign a_macro_enable = a_enable && !scan_en;
  assign b_macro_enable = b_enable && !scan_en;

  // Check same-word access
  // The macro has no collision handling, so a word written on one port must not be accessed on the other.
  // Cycles with an unknown enable or address are skipped, because both are unknown at power-up until the
  // reset acts. The reduction XOR is unknown exactly when one of its bits is, and unlike $isunknown it is
  // accepted by the synthesis reader.
  same_word_access: assert property (
    @(posedge clk)
    (^{a_macro_enable, b_macro_enable, a_address, b_address} === 1'bx)
    || !(a_macro_enable && b_macro_enable && (a_address == b_address) && (a_write || b_write))
  );

  // Instantiate macro
  // DLY must be tied high. BIST inputs are unused.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_macro_enable),
    .A_WEN      (a_write),
    .A_REN      (!a_write),
    .A_ADDR     (a_address),
    .A_DIN      (a_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_read_data),
    .A_BM       (a_write_mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (b_macro_enable),
    .B_WEN      (b_write),
    .B_REN      (!b_write),
    .B_ADDR     (b_address),
    .B_DIN      (b_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_read_data),
    .B_BM       (b_write_mask),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
