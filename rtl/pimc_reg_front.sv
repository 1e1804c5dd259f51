// Register port front end on reg_clk: handshake, held request and done flag.
`default_nettype none

module pimc_reg_front (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        rst_n,          // main reset pin, only watched here
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output logic       reg_ack,
  output logic [31:0] reg_rdata,
  output logic       request,        // to the main domain's synchronizer
  output logic       hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,
  input  wire        main_ack,
  input  wire [31:0] main_rdata
);

  // RESETS
  wire front_rst_n;
  wire main_up;

  pimc_reset_sync u_front_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (front_rst_n)
  );

  // The main reset seen in this domain, so that no acknowledge is taken while it is asserted.
  pimc_reset_sync u_main_reset (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_up)
  );

  // ACKNOWLEDGE SYNCHRONIZER
  wire ack_seen;

  pimc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (front_rst_n),
    .d     (main_ack),
    .q     (ack_seen)
  );

  // HANDSHAKE
  logic start;
  logic finish;

  assign start = reg_req && !request && !reg_ack && !ack_seen;
  assign finish = request && ack_seen && main_up;

  always_ff @(posedge reg_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // No reset here, because the main domain may still be using these after reg_rst_n asserts.
  wire hold_clk;

  pimc_icg u_hold_icg (
    .clk     (reg_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_we;
    hold_address <= reg_addr;
    hold_data <= reg_wdata;
  end

  // READ DATA
  wire read_clk;

  pimc_icg u_read_icg (
    .clk     (reg_clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= main_rdata;
    end
  end

endmodule

`default_nettype wire
