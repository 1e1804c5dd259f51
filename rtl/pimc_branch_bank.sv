// History bank of one transmit path: write buffer, write counts, SRAM and read capture.
`default_nettype none

module pimc_branch_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         write_valid,
  input  wire  [31:0] write_data,
  input  wire         read_request,
  input  wire  [7:0]  read_address,
  output logic [7:0]  pointer,
  output logic [7:0]  pointer_next,
  output logic [8:0]  count,
  output logic [8:0]  count_next,
  output logic [31:0] read_data
);

  // WRITE COUNTS
  // The counts and the write buffer change only with a write, one cycle in a frame.
  logic write_clock;

  pimc_icg u_icg_write (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  assign pointer_next = write_valid ? pointer + 8'd1 : pointer;
  assign count_next = (write_valid && !count[8]) ? count + 9'd1 : count;

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      count <= '0;
    end else begin
      pointer <= pointer + 8'd1;
      count <= count[8] ? count : count + 9'd1;
    end
  end

  // WRITE BUFFER
  logic buffer_full;
  logic [7:0] buffer_address;
  logic [31:0] buffer_data;
  logic buffer_drain;

  assign buffer_drain = buffer_full && !read_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (write_valid) begin
      buffer_full <= 1'b1;
    end else if (buffer_drain) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge write_clock) begin
    buffer_address <= pointer;
    buffer_data <= write_data;
  end

  // MACRO INPUT REGISTERS
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [31:0] sram_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read_request || buffer_full;
      sram_write <= buffer_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      sram_address <= read_address;
    end else if (buffer_full) begin
      sram_address <= buffer_address;
      sram_data <= buffer_data;
    end
  end

  // MACRO AND CAPTURE
  logic [31:0] macro_data;

  pimc_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (macro_data)
  );

  // Captured straight from the macro pins, because the access leaves no room for logic. The
  // capture is clocked only in the cycle after a read.
  logic read_issued;
  logic read_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_enable && !sram_write;
    end
  end

  pimc_icg u_icg_read (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule

`default_nettype wire
