// Residual collection from the four partitions and the east-edge serializer.
`default_nettype none

module pimc_residual (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] branch_data,   // branch b in bits 32b+31 to 32b
  input  wire [3:0]   branch_valid,
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic [1:0]  res_branch
);

  // COLLECTION
  wire [31:0] collected [4];

  for (genvar b = 0; b < 4; b++) begin : g_collect
    wire         collect_clk;
    logic [31:0] value;

    pimc_icg u_icg (
      .clk     (clk),
      .enable  (branch_valid[b]),
      .scan_en (scan_en),
      .gclk    (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      value <= branch_data[32 * b +: 32];
    end

    assign collected[b] = value;
  end

  // SERIALIZER
  // Each frame sends its four words on consecutive cycles, branch 0 first. A
  // new frame restarts the sequence at branch 0. The word due in the cycle in
  // which a new frame's residuals arrive still leaves: the collection
  // registers hold it until that edge. With ADC strobes at least 4 cycles
  // apart that word is the last of its frame, so no word is lost.
  logic       sending;
  logic [1:0] next_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      next_branch <= '0;
      res_data <= '0;
      res_valid <= 1'b0;
      res_branch <= '0;
    end else begin
      if (|branch_valid) begin
        sending <= 1'b1;
        next_branch <= '0;
      end else if (sending) begin
        sending <= next_branch != 2'd3;
        next_branch <= next_branch + 2'd1;
      end
      res_valid <= sending;
      if (sending) begin
        res_data <= collected[next_branch];
        res_branch <= next_branch;
      end
    end
  end

endmodule

`default_nettype wire
