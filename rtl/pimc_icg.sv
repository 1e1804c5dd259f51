// Clock gate for registers that change once per frame or on a load.
`default_nettype none

module pimc_icg (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule

`default_nettype wire
