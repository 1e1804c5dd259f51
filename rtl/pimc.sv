// Albula-PIMC top level: transmit basis, ADC capture, register port and four branch partitions.
`default_nettype none

module pimc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire [31:0] tx_data,
  input  wire        tx_valid,
  input  wire [1:0]  tx_path,
  output wire [31:0] res_data,
  output wire        res_valid,
  output wire [1:0]  res_branch,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [4:0]  scan_in,
  output wire [4:0]  scan_out
);

  // MAIN RESET
  wire main_rst_n;

  pimc_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  // REGISTER PORT
  wire         request;
  wire         hold_write;
  wire [11:0]  hold_address;
  wire [31:0]  hold_data;
  wire         main_ack;
  wire [31:0]  main_rdata;
  wire         basis_en;
  wire [7:0]   adc_ctrl;
  wire [95:0]  nco_fcw;
  wire [255:0] cfg_param;
  wire [3:0]   cfg_load;
  wire [4:0]   rb_sel;
  wire [127:0] rb_data;

  pimc_reg_front u_reg_front (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_data    (hold_data),
    .main_ack     (main_ack),
    .main_rdata   (main_rdata)
  );

  pimc_reg_file u_reg_file (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_data    (hold_data),
    .main_ack     (main_ack),
    .main_rdata   (main_rdata),
    .basis_en     (basis_en),
    .adc_ctrl     (adc_ctrl),
    .nco_fcw      (nco_fcw),
    .cfg_param    (cfg_param),
    .cfg_load     (cfg_load),
    .rb_sel       (rb_sel),
    .rb_data      (rb_data)
  );

  // TRANSMIT BASIS
  wire [31:0] basis_data;
  wire        basis_valid;
  wire [1:0]  basis_path;

  pimc_basis u_basis (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_path     (tx_path),
    .basis_en    (basis_en),
    .nco_fcw     (nco_fcw),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path)
  );

  // ADC AND CAPTURE
  // The capture flip-flops take the macro's pins with no logic in front and drive the partitions.
  wire [111:0] adc_dout;
  wire         adc_dvalid;
  logic [111:0] capture_data;
  logic         capture_valid;

  quad_rx_adc u_adc (
    .clk    (clk),
    .dout   (adc_dout),
    .dvalid (adc_dvalid),
    .ctrl   (adc_ctrl)
  );

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= adc_dvalid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= adc_dout;
  end

  // BRANCH PARTITIONS
  // Channel c goes to u_branch<c>, sign-extended from 14 to 16 bits in the wiring.
  wire [31:0]  rx_data [4];
  wire [127:0] branch_res_data;
  wire [3:0]   branch_res_valid;
  wire [3:0]   chain [5];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    wire [13:0] sample_i;
    wire [13:0] sample_q;

    assign sample_i = capture_data[28 * c + 14 +: 14];
    assign sample_q = capture_data[28 * c +: 14];
    assign rx_data[c] = {{2{sample_i[13]}}, sample_i, {2{sample_q[13]}}, sample_q};
  end

  // Chain i runs through the partitions in order. The flow stitches the top's own chain i
  // between u_branch3 and scan_out[i], and the reg_clk chain between scan_in[4] and scan_out[4].
  assign chain[0] = scan_in[3:0];

  pimc_branch u_branch0 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path),
    .rx_data     (rx_data[0]),
    .rx_valid    (capture_valid),
    .res_data    (branch_res_data[31:0]),
    .res_valid   (branch_res_valid[0]),
    .cfg_param   (cfg_param[63:0]),
    .cfg_load    (cfg_load[0]),
    .rb_sel      (rb_sel),
    .rb_data     (rb_data[31:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[0]),
    .scan_out    (chain[1])
  );

  pimc_branch u_branch1 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path),
    .rx_data     (rx_data[1]),
    .rx_valid    (capture_valid),
    .res_data    (branch_res_data[63:32]),
    .res_valid   (branch_res_valid[1]),
    .cfg_param   (cfg_param[127:64]),
    .cfg_load    (cfg_load[1]),
    .rb_sel      (rb_sel),
    .rb_data     (rb_data[63:32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[1]),
    .scan_out    (chain[2])
  );

  pimc_branch u_branch2 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path),
    .rx_data     (rx_data[2]),
    .rx_valid    (capture_valid),
    .res_data    (branch_res_data[95:64]),
    .res_valid   (branch_res_valid[2]),
    .cfg_param   (cfg_param[191:128]),
    .cfg_load    (cfg_load[2]),
    .rb_sel      (rb_sel),
    .rb_data     (rb_data[95:64]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[2]),
    .scan_out    (chain[3])
  );

  pimc_branch u_branch3 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path),
    .rx_data     (rx_data[3]),
    .rx_valid    (capture_valid),
    .res_data    (branch_res_data[127:96]),
    .res_valid   (branch_res_valid[3]),
    .cfg_param   (cfg_param[255:192]),
    .cfg_load    (cfg_load[3]),
    .rb_sel      (rb_sel),
    .rb_data     (rb_data[127:96]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[3]),
    .scan_out    (chain[4])
  );

  assign scan_out[3:0] = chain[4];
  assign scan_out[4] = scan_in[4];

  // RESIDUAL OUTPUT
  pimc_residual u_residual (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .branch_data  (branch_res_data),
    .branch_valid (branch_res_valid),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_branch   (res_branch)
  );

endmodule

`default_nettype wire
