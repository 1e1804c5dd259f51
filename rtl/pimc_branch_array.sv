// Filter array of TAPS complex multipliers, shared by the forward pass, tap update and gained taps.
`default_nettype none

module pimc_branch_array
  import pimc_pkg::*;
(
  input  wire                clk,
  input  wire                rst_n,
  input  wire                strobe,        // registered rx_valid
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
  input  wire  signed [15:0] prompt_line_i [2][TAPS],
  input  wire  signed [15:0] prompt_line_q [2][TAPS],
  input  wire  signed [15:0] diff_line_i [2][TAPS],
  input  wire  signed [15:0] diff_line_q [2][TAPS],
  input  wire  signed [17:0] gained_line_i [2][TAPS],
  input  wire  signed [17:0] gained_line_q [2][TAPS],
  input  wire  signed [15:0] prompt_i [2],
  input  wire  signed [15:0] prompt_q [2],
  input  wire  signed [15:0] diff_i [2],
  input  wire  signed [15:0] diff_q [2],
  input  wire  signed [15:0] error_i,
  input  wire  signed [15:0] error_q,
  input  wire  signed [15:0] prompt_next_i,    // prompt replica being registered
  input  wire  signed [15:0] prompt_next_q,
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

  // A result is at most 2^35 in magnitude (a gained tap) or TAPS 2^33 (a filter sum).
  localparam int WIDTH = 38;

  function automatic logic signed [15:0] sat16(input logic signed [WIDTH-1:0] value);
    return (value > WIDTH'(32767)) ? 16'sd32767 : (value < -WIDTH'(32768)) ? -16'sd32768 : 16'(value);
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [WIDTH-1:0] value);
    return (value > WIDTH'(131071)) ? 18'sd131071 : (value < -WIDTH'(131072)) ? -18'sd131072 : 18'(value);
  endfunction

  // OPERATION OF THE SLOT
  // The operands of a slot are selected and registered in the slot before, so that the multipliers
  // start from flip-flops. Their selects are decoded a cycle earlier still, on the assumption that
  // no strobe arrives. A strobe only cancels a slot operation, and the operands registered for it
  // are then not used.
  function automatic logic [6:0] decode(input logic [4:0] slot_value, input logic [1:0] gradient_phase, input logic [1:0] gained_phase);
    logic [2:0] kind;
    logic owner;
    logic [2:0] place;
    kind = OP_NONE;
    owner = 1'b0;
    if (gradient_phase != 2'b00) begin
      kind = OP_GRAD;
      owner = gradient_phase[1];
    end else if (gained_phase != 2'b00) begin
      kind = OP_GAINED;
      owner = gained_phase[1];
    end else if (slot_value <= 5'd5) begin
      kind = OP_PART;
      owner = slot_value[0];
    end else if (slot_value == 5'd7 || slot_value == 5'd8) begin
      kind = OP_TAIL_RZ;
      owner = slot_value == 5'd8;
    end else if (slot_value == 5'd9 || slot_value == 5'd10) begin
      kind = OP_TAIL_QG;
      owner = slot_value == 5'd10;
    end
    // The partials of z come first, because the gained taps of source 1 are written at the end of
    // slot 0.
    place = (slot_value[2:1] == 2'd0) ? {2'd2, slot_value[0]} : {slot_value[2:1] - 2'd1, slot_value[0]};
    return {kind, owner, place};
  endfunction

  logic [2:0] op;
  logic source;
  logic [2:0] target;
  logic [2:0] op_next;
  logic [2:0] plan_op;
  logic plan_source;
  logic [2:0] plan_target;
  logic [4:0] slot_after;
  logic conjugate;

  assign slot_after = (slot_next == 5'(SLOTS - 1)) ? 5'd0 : slot_next + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {plan_op, plan_source, plan_target} <= decode(5'd1, 2'b00, 2'b00);
      op <= OP_PART;
      source <= 1'b0;
      target <= 3'd4;
      conjugate <= 1'b0;
    end else begin
      {plan_op, plan_source, plan_target} <= decode(slot_after, phase_next[1:0], phase_next[5:4]);
      op <= op_next;
      source <= plan_source;
      target <= plan_target;
      conjugate <= plan_op == OP_GRAD;
    end
  end

  assign op_next = (strobe && plan_op != OP_GRAD && plan_op != OP_GAINED) ? OP_NONE : plan_op;

  // OPERANDS
  // The prompt replica is registered for the tails in the slot in which it is written, so it is
  // taken from the value being written.
  logic signed [17:0] a_i [TAPS];
  logic signed [17:0] a_q [TAPS];
  logic signed [17:0] b_i [TAPS];
  logic signed [17:0] b_q [TAPS];
  logic signed [17:0] a_next_i [TAPS];
  logic signed [17:0] a_next_q [TAPS];
  logic signed [17:0] b_next_i [TAPS];
  logic signed [17:0] b_next_q [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      a_next_i[k] = '0;
      a_next_q[k] = '0;
      b_next_i[k] = '0;
      b_next_q[k] = '0;
      case (plan_op)
        OP_PART: begin
          if (k > 0) begin
            a_next_i[k] = (plan_target[2:1] == 2'd2) ? tap_i[plan_source][k] : gained_i[plan_source][k];
            a_next_q[k] = (plan_target[2:1] == 2'd2) ? tap_q[plan_source][k] : gained_q[plan_source][k];
            b_next_i[k] = (plan_target[2:1] == 2'd1) ? 18'(diff_line_i[plan_source][k-1]) : 18'(prompt_line_i[plan_source][k-1]);
            b_next_q[k] = (plan_target[2:1] == 2'd1) ? 18'(diff_line_q[plan_source][k-1]) : 18'(prompt_line_q[plan_source][k-1]);
          end
        end
        OP_TAIL_RZ: begin
          if (k == 0) begin
            a_next_i[k] = gained_i[plan_source][0];
            a_next_q[k] = gained_q[plan_source][0];
          end else if (k == 1) begin
            a_next_i[k] = tap_i[plan_source][0];
            a_next_q[k] = tap_q[plan_source][0];
          end
          if (k <= 1) begin
            b_next_i[k] = 18'(prompt_next_i);
            b_next_q[k] = 18'(prompt_next_q);
          end
        end
        OP_TAIL_QG: begin
          if (k == 0) begin
            a_next_i[k] = gained_i[plan_source][0];
            a_next_q[k] = gained_q[plan_source][0];
            b_next_i[k] = 18'(diff_i[plan_source]);
            b_next_q[k] = 18'(diff_q[plan_source]);
          end else if (k == 1) begin
            a_next_i[k] = gain_i[plan_source];
            a_next_q[k] = gain_q[plan_source];
            b_next_i[k] = 18'(prompt_i[plan_source]);
            b_next_q[k] = 18'(prompt_q[plan_source]);
          end
        end
        OP_GRAD: begin
          a_next_i[k] = 18'(error_i);
          a_next_q[k] = 18'(error_q);
          b_next_i[k] = (k == 0) ? gained_head_i[plan_source] : gained_line_i[plan_source][k-1];
          b_next_q[k] = (k == 0) ? gained_head_q[plan_source] : gained_line_q[plan_source][k-1];
        end
        OP_GAINED: begin
          a_next_i[k] = gain_i[plan_source];
          a_next_q[k] = gain_q[plan_source];
          b_next_i[k] = tap_i[plan_source][k];
          b_next_q[k] = tap_q[plan_source][k];
        end
        default: begin
        end
      endcase
    end
  end

  // The partial that a tail completes is added in the first stage, so it is registered with the
  // operands. Partials are written by slot 6, before the first tail registers its operands.
  logic [WIDTH-1:0] addend_i [TAPS];
  logic [WIDTH-1:0] addend_q [TAPS];
  logic [WIDTH-1:0] addend_next_i [TAPS];
  logic [WIDTH-1:0] addend_next_q [TAPS];
  logic signed [WIDTH-1:0] partial_i [6];
  logic signed [WIDTH-1:0] partial_q [6];

  always_comb begin
    addend_next_i = '{default: '0};
    addend_next_q = '{default: '0};
    if (plan_op == OP_TAIL_RZ || plan_op == OP_TAIL_QG) begin
      addend_next_i[0] = partial_i[{1'b0, plan_op == OP_TAIL_QG, plan_source}];
      addend_next_q[0] = partial_q[{1'b0, plan_op == OP_TAIL_QG, plan_source}];
    end
    if (plan_op == OP_TAIL_RZ) begin
      addend_next_i[1] = partial_i[{2'd2, plan_source}];
      addend_next_q[1] = partial_q[{2'd2, plan_source}];
    end
  end

  always_ff @(posedge clk) begin
    a_i <= a_next_i;
    a_q <= a_next_q;
    b_i <= b_next_i;
    b_q <= b_next_q;
    addend_i <= addend_next_i;
    addend_q <= addend_next_q;
  end

  // MULTIPLIERS
  // Each component of a complex product is one sum of two products, reduced with its addend to a
  // carry-save pair in the first stage, so the second stage holds a single adder. The conjugate of
  // the tap update is taken by negating products in the first stage.
  logic [WIDTH-1:0] dot_sum_i [TAPS];
  logic [WIDTH-1:0] dot_carry_i [TAPS];
  logic [WIDTH-1:0] dot_sum_q [TAPS];
  logic [WIDTH-1:0] dot_carry_q [TAPS];
  logic signed [WIDTH-1:0] product_i [TAPS];
  logic signed [WIDTH-1:0] product_q [TAPS];
  logic [2:0] op_stage;
  logic source_stage;
  logic [2:0] target_stage;

  always_ff @(posedge clk) begin
    op_stage <= op;
    source_stage <= source;
    target_stage <= target;
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    pimc_branch_dot #(
      .WIDTH (WIDTH)
    ) u_dot_i (
      .clk    (clk),
      .a      ('{a_i[k], a_q[k]}),
      .b      ('{b_i[k], b_q[k]}),
      .negate ({!conjugate, 1'b0}),
      .addend (addend_i[k]),
      .sum    (dot_sum_i[k]),
      .carry  (dot_carry_i[k])
    );

    pimc_branch_dot #(
      .WIDTH (WIDTH)
    ) u_dot_q (
      .clk    (clk),
      .a      ('{a_i[k], a_q[k]}),
      .b      ('{b_q[k], b_i[k]}),
      .negate ({1'b0, conjugate}),
      .addend (addend_q[k]),
      .sum    (dot_sum_q[k]),
      .carry  (dot_carry_q[k])
    );

    // The second-stage adders are modules of their own, so that synthesis maps them for their own
    // delay rather than trading them against the slack of the tap update beside them.
    pimc_branch_add #(
      .WIDTH (WIDTH)
    ) u_add_i (
      .sum   (dot_sum_i[k]),
      .carry (dot_carry_i[k]),
      .total (product_i[k])
    );

    pimc_branch_add #(
      .WIDTH (WIDTH)
    ) u_add_q (
      .sum   (dot_sum_q[k]),
      .carry (dot_carry_q[k]),
      .total (product_q[k])
    );
  end

  // SUMS AND RESULTS
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = product_i[1];
    sum_q = product_q[1];
    for (int k = 2; k < TAPS; k++) begin
      sum_i = sum_i + product_i[k];
      sum_q = sum_q + product_q[k];
    end
  end

  always_ff @(posedge clk) begin
    case (op_stage)
      OP_PART: begin
        partial_i[target_stage] <= sum_i;
        partial_q[target_stage] <= sum_q;
      end
      OP_TAIL_RZ: begin
        replica_i[source_stage] <= sat16(product_i[0] >>> 17);
        replica_q[source_stage] <= sat16(product_q[0] >>> 17);
        output_i[source_stage] <= sat16(product_i[1] >>> 17);
        output_q[source_stage] <= sat16(product_q[1] >>> 17);
      end
      OP_TAIL_QG: begin
        slope_i[source_stage] <= sat16(product_i[0] >>> 17);
        slope_q[source_stage] <= sat16(product_q[0] >>> 17);
        gained_head_i[source_stage] <= sat18(product_i[1] >>> 14);
        gained_head_q[source_stage] <= sat18(product_q[1] >>> 14);
      end
      default: begin
      end
    endcase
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

  assign coarse_shift = shift_w[source_stage];

  always_ff @(posedge clk) begin
    gradient_valid <= op_stage == OP_GRAD;
    gradient_source <= source_stage;
    gradient_shift <= 8'd1 << coarse_shift[2:0];
    if (op_stage == OP_GRAD) begin
      for (int k = 0; k < TAPS; k++) begin
        gradient_i[k] <= 35'(product_i[k] >>> {coarse_shift[4:3], 3'd0});
        gradient_q[k] <= 35'(product_q[k] >>> {coarse_shift[4:3], 3'd0});
      end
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
    return sat18(WIDTH'(tap) + WIDTH'(shifted));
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
