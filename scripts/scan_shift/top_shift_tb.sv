// Scan shift bench for the top netlist with its four partitions.
`default_nettype none

module top_shift_tb;

  logic clk;
  logic [4:0] scan_in;
  logic [31:0] noise;
  wire [4:0] scan_out;

  shift_check #(
    .CHAINS (5)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .noise    (noise),
    .scan_out (scan_out)
  );

  // Both clocks shift at 40 ns, in phase.
  pimc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .tx_data    (noise),
    .tx_valid   (noise[0]),
    .tx_path    (noise[2:1]),
    .res_data   (),
    .res_valid  (),
    .res_branch (),
    .reg_req    (noise[3]),
    .reg_we     (noise[4]),
    .reg_addr   (noise[16:5]),
    .reg_wdata  (~noise),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

`default_nettype wire
