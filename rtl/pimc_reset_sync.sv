// Reset synchronizer with asynchronous assertion and two-flop release.
`default_nettype none

module pimc_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan tests drive the reset straight from the pin so that it stays controllable.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule

`default_nettype wire
