// One history bank, a 256 x 32 single-port SRAM.
`default_nettype none

module pimc_sram_256x32 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  // The read enable is held low while the macro is deselected, because the Liberty view charges a
  // clock edge with only A_REN high (0.30 pJ at typical).
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable && !write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule

`default_nettype wire
