// Scan shift bench for the partition netlist.
`default_nettype none

module branch_shift_tb;

  logic clk;
  logic [3:0] scan_in;
  logic [31:0] noise;
  wire [3:0] scan_out;

  shift_check #(
    .CHAINS (4)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .noise    (noise),
    .scan_out (scan_out)
  );

  pimc_branch dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .basis_data  (noise),
    .basis_valid (noise[0]),
    .basis_path  (noise[2:1]),
    .rx_data     (~noise),
    .rx_valid    (noise[3]),
    .res_data    (),
    .res_valid   (),
    .cfg_param   ({noise, ~noise}),
    .cfg_load    (noise[4]),
    .rb_sel      (noise[9:5]),
    .rb_data     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule

`default_nettype wire
