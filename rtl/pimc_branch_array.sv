// Filter array of TAPS complex multipliers, shared by the forward pass, tap update and gained taps.
`default_nettype none

module pimc_branch_array
  import pimc_pkg::*;
(
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire  [4:0]         slot_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [PHASES-1:0]  phase_next,    // only the phases of this unit are read
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire  signed [17:0] tap_i [2][TAPS],
  input  wire  signed [17:0] tap_q [2][TAPS],
  input  wire  signed [17:0] gained_i [2][TAPS],
  input  wire  signed [17:0] gained_q [2][TAPS],
  input  wire  signed [17:0] gain_i [2],
  input  wire  signed [17:0] gain_q [2],
  input  wire  signed [15:0] prompt_line_i [2][TAPS-1],
  input  wire  signed [15:0] prompt_line_q [2][TAPS-1],
  input  wire  signed [15:0] diff_line_i [2][TAPS-1],
  input  wire  signed [15:0] diff_line_q [2][TAPS-1],
  input  wire  signed [17:0] gained_line_i [2][TAPS-1],
  input  wire  signed [17:0] gained_line_q [2][TAPS-1],
  input  wire  signed [15:0] prompt_i [2],
  input  wire  signed [15:0] prompt_q [2],
  input  wire  signed [15:0] diff_i [2],
  input  wire  signed [15:0] diff_q [2],
  input  wire  signed [15:0] error_i,
  input  wire  signed [15:0] error_q,
  input  wire  signed [15:0] error_next_i,     // residual being registered
  input  wire  signed [15:0] error_next_q,
  input  wire  signed [15:0] prompt_next_i,    // prompt replica being registered
  input  wire  signed [15:0] prompt_next_q,
  input  wire  signed [17:0] gain_next_i,      // gain being written
  input  wire  signed [17:0] gain_next_q,
  input  wire  [4:0]         shift_w [2],

  output logic signed [15:0] replica_i [2],
  output logic signed [15:0] replica_q [2],
  output logic signed [15:0] output_i [2],
  output logic signed [15:0] output_q [2],
  output logic signed [15:0] slope_i [2],
  output logic signed [15:0] slope_q [2],
  output logic signed [17:0] gained_head_i [2],
  output logic signed [17:0] gained_head_q [2],
  output logic [1:0]         tap_write,
  output logic signed [17:0] tap_new_i [TAPS],
  output logic signed [17:0] tap_new_q [TAPS],
  output logic [1:0]         gained_write,
  output logic signed [17:0] gained_new_i [TAPS],
  output logic signed [17:0] gained_new_q [TAPS]
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_PART = 3'd1;
  localparam logic [2:0] OP_TAIL_RZ = 3'd2;
  localparam logic [2:0] OP_TAIL_QG = 3'd3;
  localparam logic [2:0] OP_GRAD = 3'd4;
  localparam logic [2:0] OP_GAINED = 3'd5;

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    return (value > 40'sd32767) ? 16'sd32767 : (value < -40'sd32768) ? -16'sd32768 : 16'(value);
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    return (value > 40'sd131071) ? 18'sd131071 : (value < -40'sd131072) ? -18'sd131072 : 18'(value);
  endfunction

  // OPERATION OF THE SLOT
  // The operands of a slot are selected and registered in the slot before, so that the multipliers
  // start from flip-flops.
  logic [2:0] op;
  logic source;
  logic [2:0] target;
  logic [2:0] op_next;
  logic source_next;
  logic [2:0] target_next;

  always_comb begin
    op_next = OP_NONE;
    source_next = 1'b0;
    if (phase_next[0] || phase_next[1]) begin
      op_next = OP_GRAD;
      source_next = phase_next[1];
    end else if (phase_next[4] || phase_next[5]) begin
      op_next = OP_GAINED;
      source_next = phase_next[5];
    end else if (slot_next <= 5'd5) begin
      op_next = OP_PART;
      source_next = slot_next[0];
    end else if (slot_next == 5'd7 || slot_next == 5'd8) begin
      op_next = OP_TAIL_RZ;
      source_next = slot_next == 5'd8;
    end else if (slot_next == 5'd9 || slot_next == 5'd10) begin
      op_next = OP_TAIL_QG;
      source_next = slot_next == 5'd10;
    end
  end

  assign target_next = slot_next[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= OP_PART;
      source <= 1'b0;
      target <= '0;
    end else begin
      op <= op_next;
      source <= source_next;
      target <= target_next;
    end
  end

  // OPERANDS
  // Four operands are registered in the slot in which they are written, so they are taken from the
  // values being written: the prompt replica for the tails, the residual and the gained head for
  // the gradient of source 0, the gained head for that of source 1, and the gain of source 1 for its
  // gained taps.
  logic signed [17:0] a_i [TAPS];
  logic signed [17:0] a_q [TAPS];
  logic signed [17:0] b_i [TAPS];
  logic signed [17:0] b_q [TAPS];
  logic signed [17:0] a_next_i [TAPS];
  logic signed [17:0] a_next_q [TAPS];
  logic signed [17:0] b_next_i [TAPS];
  logic signed [17:0] b_next_q [TAPS];
  logic signed [17:0] head_next_i;
  logic signed [17:0] head_next_q;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      a_next_i[k] = '0;
      a_next_q[k] = '0;
      b_next_i[k] = '0;
      b_next_q[k] = '0;
      case (op_next)
        OP_PART: begin
          if (k > 0) begin
            a_next_i[k] = (target_next[2:1] == 2'd2) ? tap_i[source_next][k] : gained_i[source_next][k];
            a_next_q[k] = (target_next[2:1] == 2'd2) ? tap_q[source_next][k] : gained_q[source_next][k];
            b_next_i[k] = (target_next[2:1] == 2'd1) ? 18'(diff_line_i[source_next][k-1]) : 18'(prompt_line_i[source_next][k-1]);
            b_next_q[k] = (target_next[2:1] == 2'd1) ? 18'(diff_line_q[source_next][k-1]) : 18'(prompt_line_q[source_next][k-1]);
          end
        end
        OP_TAIL_RZ: begin
          if (k == 0) begin
            a_next_i[k] = gained_i[source_next][0];
            a_next_q[k] = gained_q[source_next][0];
          end else if (k == 1) begin
            a_next_i[k] = tap_i[source_next][0];
            a_next_q[k] = tap_q[source_next][0];
          end
          if (k <= 1) begin
            b_next_i[k] = 18'(prompt_next_i);
            b_next_q[k] = 18'(prompt_next_q);
          end
        end
        OP_TAIL_QG: begin
          if (k == 0) begin
            a_next_i[k] = gained_i[source_next][0];
            a_next_q[k] = gained_q[source_next][0];
            b_next_i[k] = 18'(diff_i[source_next]);
            b_next_q[k] = 18'(diff_q[source_next]);
          end else if (k == 1) begin
            a_next_i[k] = gain_i[source_next];
            a_next_q[k] = gain_q[source_next];
            b_next_i[k] = 18'(prompt_i[source_next]);
            b_next_q[k] = 18'(prompt_q[source_next]);
          end
        end
        OP_GRAD: begin
          a_next_i[k] = source_next ? 18'(error_i) : 18'(error_next_i);
          a_next_q[k] = source_next ? 18'(error_q) : 18'(error_next_q);
          b_next_i[k] = (k == 0) ? head_next_i : gained_line_i[source_next][k-1];
          b_next_q[k] = (k == 0) ? head_next_q : gained_line_q[source_next][k-1];
        end
        OP_GAINED: begin
          a_next_i[k] = source_next ? gain_next_i : gain_i[0];
          a_next_q[k] = source_next ? gain_next_q : gain_q[0];
          b_next_i[k] = tap_i[source_next][k];
          b_next_q[k] = tap_q[source_next][k];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    a_i <= a_next_i;
    a_q <= a_next_q;
    b_i <= b_next_i;
    b_q <= b_next_q;
  end

  // CARRY-SAVE REDUCTION
  // Reduces up to 16 rows of 40 bits to a sum and a carry row, so that each result needs one adder.
  function automatic logic [79:0] reduce(input logic [39:0] rows [16], input int count);
    logic [39:0] level [16];
    logic [39:0] next [16];
    int n;
    level = rows;
    n = count;
    for (int l = 0; l < 6; l++) begin
      next = '{default: '0};
      for (int g = 0; g < 5; g++) begin
        if (3 * g + 2 < n) begin
          next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 16; r++) begin
        if (r >= (n / 3) * 3 && r < n) begin
          next[(n / 3) * 2 + r - (n / 3) * 3] = level[r];
        end
      end
      level = next;
      n = (n / 3) * 2 + n % 3;
    end
    return {level[0], level[1]};
  endfunction

  // A result is below TAPS 2^35 in magnitude, so it is formed modulo 2^PRODUCT_BITS and the upper
  // bits of the carry-save rows are left to synthesis to remove.
  localparam int PRODUCT_BITS = 36 + $clog2(TAPS);

  function automatic logic signed [39:0] add_rows(input logic [39:0] rows [16], input int count);
    logic [79:0] pair;
    logic [PRODUCT_BITS-1:0] total;
    pair = reduce(rows, count);
    total = PRODUCT_BITS'(pair[79:40] + pair[39:0]);
    return 40'($signed(total));
  endfunction

  // MULTIPLIERS
  // Every product is left as a carry-save pair of PRODUCT_BITS, so that the second stage adds all
  // rows of a result in one carry-save tree. The conjugate of the tap update is taken by negating
  // the products in the first stage. Taps 0 and 1 also add the partial that a tail completes, which
  // is zero in the other operations, so one adder per component serves every result of the tap.
  logic [PRODUCT_BITS-1:0] pending_i [2];
  logic [PRODUCT_BITS-1:0] pending_q [2];
  logic [PRODUCT_BITS-1:0] row_sum [TAPS][4];     // ii, qq, iq, qi
  logic [PRODUCT_BITS-1:0] row_carry [TAPS][4];
  logic signed [39:0] product_i [TAPS];
  logic signed [39:0] product_q [TAPS];
  logic conjugate;
  logic [2:0] op_stage;
  logic source_stage;

  assign conjugate = op == OP_GRAD;

  always_ff @(posedge clk) begin
    op_stage <= op;
    source_stage <= source;
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    pimc_branch_mul #(.WIDTH(PRODUCT_BITS)) u_mul_ii (.clk(clk), .a(a_i[k]), .b(b_i[k]), .negate(1'b0), .sum(row_sum[k][0]), .carry(row_carry[k][0]));
    pimc_branch_mul #(.WIDTH(PRODUCT_BITS)) u_mul_qq (.clk(clk), .a(a_q[k]), .b(b_q[k]), .negate(!conjugate), .sum(row_sum[k][1]), .carry(row_carry[k][1]));
    pimc_branch_mul #(.WIDTH(PRODUCT_BITS)) u_mul_iq (.clk(clk), .a(a_i[k]), .b(b_q[k]), .negate(conjugate), .sum(row_sum[k][2]), .carry(row_carry[k][2]));
    pimc_branch_mul #(.WIDTH(PRODUCT_BITS)) u_mul_qi (.clk(clk), .a(a_q[k]), .b(b_i[k]), .negate(1'b0), .sum(row_sum[k][3]), .carry(row_carry[k][3]));

    logic [39:0] rows_i [16];
    logic [39:0] rows_q [16];

    always_comb begin
      rows_i = '{default: '0};
      rows_q = '{default: '0};
      rows_i[0] = 40'(row_sum[k][0]);
      rows_i[1] = 40'(row_carry[k][0]);
      rows_i[2] = 40'(row_sum[k][1]);
      rows_i[3] = 40'(row_carry[k][1]);
      rows_q[0] = 40'(row_sum[k][2]);
      rows_q[1] = 40'(row_carry[k][2]);
      rows_q[2] = 40'(row_sum[k][3]);
      rows_q[3] = 40'(row_carry[k][3]);
      if (k < 2) begin
        rows_i[4] = 40'(pending_i[k]);
        rows_q[4] = 40'(pending_q[k]);
      end
    end

    assign product_i[k] = add_rows(rows_i, (k < 2) ? 5 : 4);
    assign product_q[k] = add_rows(rows_q, (k < 2) ? 5 : 4);
  end

  // SUMS AND RESULTS
  logic [PRODUCT_BITS-1:0] partial_i [6];
  logic [PRODUCT_BITS-1:0] partial_q [6];
  logic [PRODUCT_BITS-1:0] sum_i;
  logic [PRODUCT_BITS-1:0] sum_q;

  // The partial that a tail completes is picked while the tail is in its first stage.
  always_ff @(posedge clk) begin
    pending_i[0] <= (op == OP_TAIL_RZ || op == OP_TAIL_QG) ? partial_i[{1'b0, op == OP_TAIL_QG, source}] : '0;
    pending_q[0] <= (op == OP_TAIL_RZ || op == OP_TAIL_QG) ? partial_q[{1'b0, op == OP_TAIL_QG, source}] : '0;
    pending_i[1] <= (op == OP_TAIL_RZ) ? partial_i[{2'd2, source}] : '0;
    pending_q[1] <= (op == OP_TAIL_RZ) ? partial_q[{2'd2, source}] : '0;
  end

  if (TAPS == 2) begin : g_sum_single
    assign sum_i = PRODUCT_BITS'(product_i[1]);
    assign sum_q = PRODUCT_BITS'(product_q[1]);
  end else begin : g_sum_rows
    always_comb begin
      logic [39:0] rows_i [16];
      logic [39:0] rows_q [16];
      rows_i = '{default: '0};
      rows_q = '{default: '0};
      for (int k = 1; k < TAPS; k++) begin
        rows_i[4*k-4] = 40'(row_sum[k][0]);
        rows_i[4*k-3] = 40'(row_carry[k][0]);
        rows_i[4*k-2] = 40'(row_sum[k][1]);
        rows_i[4*k-1] = 40'(row_carry[k][1]);
        rows_q[4*k-4] = 40'(row_sum[k][2]);
        rows_q[4*k-3] = 40'(row_carry[k][2]);
        rows_q[4*k-2] = 40'(row_sum[k][3]);
        rows_q[4*k-1] = 40'(row_carry[k][3]);
      end
      sum_i = PRODUCT_BITS'(add_rows(rows_i, 4 * (TAPS - 1)));
      sum_q = PRODUCT_BITS'(add_rows(rows_q, 4 * (TAPS - 1)));
    end
  end

  assign head_next_i = sat18(product_i[1] >>> 14);
  assign head_next_q = sat18(product_q[1] >>> 14);

  // RESULT CLOCK GATES
  // Each result register is written in one slot of the frame. Its clock gate takes a one-hot load
  // registered beside op_stage, so that the enable comes straight from a flip-flop.
  logic [5:0] partial_load;
  logic [1:0] tail_rz_load;
  logic [1:0] tail_qg_load;
  logic gradient_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_load <= '0;
      tail_rz_load <= '0;
      tail_qg_load <= '0;
      gradient_load <= 1'b0;
    end else begin
      partial_load <= (op == OP_PART) ? 6'd1 << target : 6'd0;
      tail_rz_load <= {op == OP_TAIL_RZ && source, op == OP_TAIL_RZ && !source};
      tail_qg_load <= {op == OP_TAIL_QG && source, op == OP_TAIL_QG && !source};
      gradient_load <= op == OP_GRAD;
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_partial
    logic partial_clock;

    pimc_icg u_icg_partial (
      .clk     (clk),
      .enable  (partial_load[t]),
      .scan_en (scan_en),
      .gclk    (partial_clock)
    );

    logic [PRODUCT_BITS-1:0] entry_i;
    logic [PRODUCT_BITS-1:0] entry_q;

    always_ff @(posedge partial_clock) begin
      entry_i <= sum_i;
      entry_q <= sum_q;
    end

    assign partial_i[t] = entry_i;
    assign partial_q[t] = entry_q;
  end

  for (genvar s = 0; s < 2; s++) begin : g_tail
    logic rz_clock;
    logic qg_clock;

    pimc_icg u_icg_rz (
      .clk     (clk),
      .enable  (tail_rz_load[s]),
      .scan_en (scan_en),
      .gclk    (rz_clock)
    );

    pimc_icg u_icg_qg (
      .clk     (clk),
      .enable  (tail_qg_load[s]),
      .scan_en (scan_en),
      .gclk    (qg_clock)
    );

    logic signed [15:0] replica_reg_i;
    logic signed [15:0] replica_reg_q;
    logic signed [15:0] output_reg_i;
    logic signed [15:0] output_reg_q;
    logic signed [15:0] slope_reg_i;
    logic signed [15:0] slope_reg_q;
    logic signed [17:0] head_reg_i;
    logic signed [17:0] head_reg_q;

    always_ff @(posedge rz_clock) begin
      replica_reg_i <= sat16(product_i[0] >>> 17);
      replica_reg_q <= sat16(product_q[0] >>> 17);
      output_reg_i <= sat16(product_i[1] >>> 17);
      output_reg_q <= sat16(product_q[1] >>> 17);
    end

    always_ff @(posedge qg_clock) begin
      slope_reg_i <= sat16(product_i[0] >>> 17);
      slope_reg_q <= sat16(product_q[0] >>> 17);
      head_reg_i <= head_next_i;
      head_reg_q <= head_next_q;
    end

    assign replica_i[s] = replica_reg_i;
    assign replica_q[s] = replica_reg_q;
    assign output_i[s] = output_reg_i;
    assign output_q[s] = output_reg_q;
    assign slope_i[s] = slope_reg_i;
    assign slope_q[s] = slope_reg_q;
    assign gained_head_i[s] = head_reg_i;
    assign gained_head_q[s] = head_reg_q;
  end

  // GAINED TAPS
  always_comb begin
    gained_write = '0;
    if (op_stage == OP_GAINED) begin
      gained_write[source_stage] = 1'b1;
    end
    for (int k = 0; k < TAPS; k++) begin
      gained_new_i[k] = sat18(product_i[k] >>> 14);
      gained_new_q[k] = sat18(product_q[k] >>> 14);
    end
  end

  // TAP UPDATE
  // A gradient is at most 2^33 in magnitude. It is shifted by the multiple of eight of its shift when
  // it is registered, and by the rest in the update.
  logic signed [34:0] gradient_i [TAPS];
  logic signed [34:0] gradient_q [TAPS];
  logic gradient_valid;
  logic gradient_source;
  logic [4:0] coarse_shift;
  logic [7:0] gradient_shift;             // one-hot rest of the shift

  logic gradient_clock;

  assign coarse_shift = shift_w[source_stage];

  always_ff @(posedge clk) begin
    gradient_valid <= op_stage == OP_GRAD;
    gradient_source <= source_stage;
    gradient_shift <= 8'd1 << coarse_shift[2:0];
  end

  pimc_icg u_icg_gradient (
    .clk     (clk),
    .enable  (gradient_load),
    .scan_en (scan_en),
    .gclk    (gradient_clock)
  );

  always_ff @(posedge gradient_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      gradient_i[k] <= 35'(product_i[k] >>> {coarse_shift[4:3], 3'd0});
      gradient_q[k] <= 35'(product_q[k] >>> {coarse_shift[4:3], 3'd0});
    end
  end

  // A shifted gradient beyond 20 bits saturates the tap by its sign alone, so its range is checked
  // on the unshifted gradient for each of the eight shifts, beside the shift itself.
  function automatic logic signed [17:0] step_tap(input logic signed [17:0] tap, input logic signed [34:0] gradient, input logic [7:0] shift);
    logic signed [19:0] shifted;
    logic fits;
    shifted = '0;
    fits = 1'b0;
    for (int amount = 0; amount < 8; amount++) begin
      shifted = shifted | ({20{shift[amount]}} & 20'(gradient >>> amount));
      fits = fits | (shift[amount] && ((gradient >>> (19 + amount)) == 35'sd0 || (gradient >>> (19 + amount)) == -35'sd1));
    end
    if (!fits) begin
      return gradient[34] ? -18'sd131072 : 18'sd131071;
    end
    return sat18(40'(tap) + 40'(shifted));
  endfunction

  always_comb begin
    tap_write = '0;
    if (gradient_valid) begin
      tap_write[gradient_source] = 1'b1;
    end
    for (int k = 0; k < TAPS; k++) begin
      tap_new_i[k] = step_tap(tap_i[gradient_source][k], gradient_i[k], gradient_shift);
      tap_new_q[k] = step_tap(tap_q[gradient_source][k], gradient_q[k], gradient_shift);
    end
  end

endmodule

`default_nettype wire
