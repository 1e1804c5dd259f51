// Simulation model of the quad receive ADC, fed by the testbench through a package.
`default_nettype none

package quad_rx_adc_feed;

  // Write these on the falling clk edge or with non-blocking assignments to avoid a race.
  // Icarus takes a write only through an import, never as quad_rx_adc_feed::name.
  logic [111:0] next_dout = '0;
  logic         next_dvalid = 1'b0;

  logic [7:0]   ctrl_seen;  // ctrl at the last rising clk edge

endpackage

module quad_rx_adc (
  input  wire          clk,
  output logic [111:0] dout,
  output logic         dvalid,
  input  wire  [7:0]   ctrl
);

  import quad_rx_adc_feed::next_dout;
  import quad_rx_adc_feed::next_dvalid;
  import quad_rx_adc_feed::ctrl_seen;

  always_ff @(posedge clk) begin
    dout <= next_dout;
    dvalid <= next_dvalid & ctrl[0];
    ctrl_seen <= ctrl;
  end

endmodule

`default_nettype wire
