// Port stub of the analog team's quad receive ADC, which the layout keeps as a black box.
`default_nettype none

module quad_rx_adc (
  input  wire         clk,
  output wire [111:0] dout,
  output wire         dvalid,
  input  wire [7:0]   ctrl
);

endmodule

`default_nettype wire
