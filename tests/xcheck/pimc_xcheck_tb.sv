`timescale 1ns / 1ps

module pimc_xcheck_tb;

  import quad_rx_adc_feed::next_dout;
  import quad_rx_adc_feed::next_dvalid;
  import quad_rx_adc_feed::ctrl_seen;

  localparam real PERIOD = 7.2338;
  localparam real REG_PERIOD = 20.0;
  localparam int CYCLES = 320;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [31:0]  tx_data = '0;
  logic         tx_valid = 1'b0;
  logic [1:0]   tx_path = '0;
  logic [31:0]  res_data;
  logic         res_valid;
  logic [1:0]   res_branch;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [4:0]   scan_out;

  pimc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_path    (tx_path),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_branch (res_branch),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // RESETS AT THEIR MINIMUM LENGTH
  bit checking = 1'b0;
  int errors = 0;
  int cycle = 0;

  initial begin
    next_dvalid = 1'b0;
    next_dout = '0;
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown({res_valid, res_branch}) || $isunknown(ctrl_seen)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("cycle %0d: res_valid %b res_branch %b ctrl %b", cycle, res_valid, res_branch,
                   ctrl_seen);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("cycle %0d: reg_ack %b", cycle, reg_ack);
    end
  end

  // TRAFFIC
  logic [31:0] state = 32'h1234_5678;

  always @(negedge clk) begin
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    tx_valid = (cycle % 6) < 4 && cycle > 200;
    tx_path = 2'(cycle % 6);
    tx_data = {2'b00, state[29:16], 2'b00, state[13:0]};
    next_dvalid = (cycle % 18) == 0;
    next_dout = {4{state[27:0]}};
  end

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
    repeat (4) @(negedge reg_clk);
  endtask

  initial begin
    wait (reg_rst_n === 1'b0);
    wait (reg_rst_n === 1'b1);
    repeat (4) @(negedge reg_clk);
    access(1'b1, 12'h004, 32'h00F8E38E);
    access(1'b1, 12'h001, 32'h1);
    access(1'b1, 12'h002, 32'h1);
    access(1'b1, 12'h010, 32'h0510_0412);
    access(1'b1, 12'h011, 32'h0004_4A22);
    access(1'b1, 12'h012, 32'h0);
    access(1'b0, 12'h100, 32'h0);
  end

  initial begin
    wait (cycle == CYCLES);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
