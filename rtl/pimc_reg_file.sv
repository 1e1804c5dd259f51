// Main-domain register file, access sequencer and per-branch configuration.
`default_nettype none

module pimc_reg_file
  import pimc_top_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         request,        // from the front end, asynchronous
  input  wire         hold_write,     // held values, qualified by the synchronized request
  input  wire [11:0]  hold_address,
  input  wire [31:0]  hold_data,
  output logic        main_ack,
  output logic [31:0] main_rdata,
  output logic        basis_en,
  output logic [7:0]  adc_ctrl,
  output wire  [95:0] nco_fcw,        // path p in bits 24p+23 to 24p
  output wire  [255:0] cfg_param,     // branch b in bits 64b+63 to 64b
  output logic [3:0]  cfg_load,
  output logic [4:0]  rb_sel,
  input  wire  [127:0] rb_data        // branch b in bits 32b+31 to 32b
);

  // REQUEST SYNCHRONIZER
  wire request_seen;

  pimc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // DECODE
  logic       busy;
  logic       access;
  logic       write;
  logic       read;
  logic       at_id;
  logic       at_ctrl;
  logic       at_adc;
  logic       at_fcw;
  logic       at_branch;
  logic       at_readback;
  logic [1:0] index;
  logic [1:0] branch_register;

  assign access = request_seen && !busy && !main_ack;
  assign write = access && hold_write;
  assign read = access && !hold_write;

  assign at_id = hold_address == ADDR_ID;
  assign at_ctrl = hold_address == ADDR_CTRL;
  assign at_adc = hold_address == ADDR_ADC_CTRL;
  assign at_fcw = hold_address[11:2] == ADDR_NCO_FCW[11:2];
  assign at_branch = hold_address[11:4] == ADDR_BRANCH[11:4];
  assign at_readback = hold_address[11:7] == ADDR_RB[11:7];
  assign index = at_readback ? hold_address[6:5] : at_fcw ? hold_address[1:0] : hold_address[3:2];
  assign branch_register = hold_address[1:0];

  // SEQUENCER
  // A readback waits for the partition's registers, a load until the partition has taken it.
  logic       readback_wait;
  logic [4:0] wait_count;
  logic [1:0] readback_branch;
  logic       load;
  logic       wait_over;

  assign load = write && at_branch && branch_register == 2'd2;
  assign wait_over = busy && wait_count == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      main_ack <= 1'b0;
      readback_wait <= 1'b0;
      wait_count <= '0;
      readback_branch <= '0;
    end else begin
      if (access && (load || (read && at_readback))) begin
        busy <= 1'b1;
        readback_wait <= read;
        readback_branch <= index;
        wait_count <= load ? 5'(LOAD_WAIT - 1) : 5'(RB_WAIT - 1);
      end else if (wait_over) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count - 5'd1;
      end
      if ((access && !load && !(read && at_readback)) || wait_over) begin
        main_ack <= 1'b1;
      end else if (!request_seen) begin
        main_ack <= 1'b0;
      end
    end
  end

  // CTRL AND ADC_CTRL
  // ADC_CTRL holds through an enable, since it shares the ADC's balanced clock sub-tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_en <= 1'b0;
      adc_ctrl <= '0;
    end else begin
      if (write && at_ctrl) begin
        basis_en <= hold_data[0];
      end
      if (write && at_adc) begin
        adc_ctrl <= hold_data[7:0];
      end
    end
  end

  // NCO FREQUENCY WORDS
  wire [23:0] fcw [4];

  for (genvar p = 0; p < 4; p++) begin : g_fcw
    wire         fcw_clk;
    logic [23:0] value;

    pimc_icg u_icg (
      .clk     (clk),
      .enable  (write && at_fcw && index == 2'(p)),
      .scan_en (scan_en),
      .gclk    (fcw_clk)
    );

    always_ff @(posedge fcw_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= hold_data[23:0];
      end
    end

    assign fcw[p] = value;
    assign nco_fcw[24 * p +: 24] = value;
  end

  // BRANCH CONFIGURATION
  wire [31:0] source [4];
  wire [31:0] live [4];

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic [31:0] source_value;
    logic [31:0] live_value;
    logic [31:0] loaded;
    wire source_clk;
    wire live_clk;
    wire load_clk;
    wire at_this;

    assign at_this = write && at_branch && index == 2'(b);

    pimc_icg u_source_icg (
      .clk     (clk),
      .enable  (at_this && branch_register == 2'd0),
      .scan_en (scan_en),
      .gclk    (source_clk)
    );

    pimc_icg u_live_icg (
      .clk     (clk),
      .enable  (at_this && branch_register == 2'd1),
      .scan_en (scan_en),
      .gclk    (live_clk)
    );

    pimc_icg u_load_icg (
      .clk     (clk),
      .enable  (at_this && branch_register == 2'd2),
      .scan_en (scan_en),
      .gclk    (load_clk)
    );

    always_ff @(posedge source_clk or negedge rst_n) begin
      if (!rst_n) begin
        source_value <= '0;
      end else begin
        source_value <= hold_data & SRC_CFG_MASK;
      end
    end

    always_ff @(posedge live_clk or negedge rst_n) begin
      if (!rst_n) begin
        live_value <= LIVE_RESET;
      end else begin
        live_value <= hold_data & LIVE_MASK;
      end
    end

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded <= '0;
      end else begin
        loaded <= source_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_load[b] <= 1'b0;
      end else begin
        cfg_load[b] <= at_this && branch_register == 2'd2;
      end
    end

    assign source[b] = source_value;
    assign live[b] = live_value;
    assign cfg_param[64 * b +: 64] = {live_value, loaded};
  end

  // READBACK SELECT
  wire select_clk;

  pimc_icg u_select_icg (
    .clk     (clk),
    .enable  (read && at_readback),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_sel <= '0;
    end else begin
      rb_sel <= hold_address[4:0];
    end
  end

  // READ DATA
  // Not reset by rst_n, so that a transfer whose acknowledge has left completes with its data.
  logic [31:0] read_value;
  logic        capture;
  wire         rdata_clk;

  always_comb begin
    read_value = '0;
    if (at_id) begin
      read_value = ID_VALUE;
    end
    if (at_ctrl) begin
      read_value = {31'd0, basis_en};
    end
    if (at_adc) begin
      read_value = {24'd0, adc_ctrl};
    end
    if (at_fcw) begin
      read_value = {8'd0, fcw[index]};
    end
    if (at_branch && branch_register == 2'd0) begin
      read_value = source[index];
    end
    if (at_branch && branch_register == 2'd1) begin
      read_value = live[index];
    end
  end

  assign capture = (read && !at_readback) || (wait_over && readback_wait);

  pimc_icg u_rdata_icg (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    main_rdata <= wait_over ? rb_data[32 * readback_branch +: 32] : read_value;
  end

endmodule

`default_nettype wire
