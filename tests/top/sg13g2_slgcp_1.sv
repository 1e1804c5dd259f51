// Behavioural model of the kit's scan clock gate for the unit benches.
`default_nettype none

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  // The cell's latch is open while CLK is low. Sampling at the falling edge gives the same result
  // in a zero-delay simulation and avoids Verilator's latch ordering.
  logic enable_latched;

  always @(negedge CLK) begin
    enable_latched <= GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

endmodule

`default_nettype wire
