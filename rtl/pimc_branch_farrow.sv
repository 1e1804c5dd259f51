// Cubic Farrow generator shared by both sources, whose six multipliers also serve the update products.
`default_nettype none

module pimc_branch_farrow
  import pimc_pkg::*;
(
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire  [4:0]         slot,
  input  wire  [4:0]         slot_next,
  input  wire  [31:0]        sample0 [5],
  input  wire  [31:0]        sample1 [5],
  input  wire  [15:4]        mu0,
  input  wire  [15:4]        mu1,
  input  wire                aux_active,
  input  wire  signed [20:0] aux_a [6],
  input  wire  signed [17:0] aux_b [6],
  input  wire  [5:0]         aux_negate,
  output logic [35:0]        lane_sum [6],     // product = sum + carry, modulo 2^36
  output logic [35:0]        lane_carry [6],
  output logic signed [15:0] prompt_i [2],
  output logic signed [15:0] prompt_q [2],
  output logic signed [15:0] diff_i [2],
  output logic signed [15:0] diff_q [2],
  output logic signed [15:0] prompt_next_i,    // prompt replica being registered
  output logic signed [15:0] prompt_next_q
);

  localparam int LANES = 6;

  // SCHEDULE
  logic pre_add;
  logic pre_source;
  logic first_source;
  logic [1:0] coefficient_select;
  logic second_source;
  logic final_step;
  logic first_active;
  logic horner_load;
  logic [15:4] fraction_now;

  // Decoded a cycle ahead, so that the lane selects come straight from flip-flops. The fraction of the
  // source is taken a cycle early too, which is safe because the delays change only in slots 16 to 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_add <= 1'b1;
      pre_source <= 1'b0;
      first_active <= 1'b0;
      first_source <= 1'b1;
      coefficient_select <= 2'd2;
      horner_load <= 1'b1;
      second_source <= 1'b0;
      final_step <= 1'b0;
      fraction_now <= '0;
    end else begin
      pre_add <= slot_next == 5'd0 || slot_next == 5'd1;
      pre_source <= slot_next[0];
      first_active <= slot_next >= 5'd1 && slot_next <= 5'd6;
      first_source <= !slot_next[0];
      coefficient_select <= (slot_next <= 5'd2) ? 2'd2 : (slot_next <= 5'd4) ? 2'd1 : 2'd0;
      horner_load <= slot_next <= 5'd5;
      second_source <= slot_next[0];
      final_step <= slot_next == 5'd6 || slot_next == 5'd7;
      fraction_now <= slot_next[0] ? mu0 : mu1;
    end
  end

  // COEFFICIENTS
  // Sets 0 and 1 are the early and late samples of I, sets 2 and 3 those of Q. The prompt lanes take
  // the early or the late set, so the coefficients are formed once per set.
  logic [31:0] pre_words [5];
  logic [31:0] first_words [5];
  logic pre_prompt_late;
  logic first_prompt_late;
  logic signed [15:0] pre_point [4][4];      // set, x[-1] to x[2]
  logic signed [15:0] first_point [4][4];
  logic signed [19:0] cubic [4];
  logic signed [19:0] step_coefficient [4];

  assign pre_words = pre_source ? sample1 : sample0;
  assign first_words = first_source ? sample1 : sample0;
  assign pre_prompt_late = pre_source ? !mu1[15] : !mu0[15];
  assign first_prompt_late = first_source ? !mu1[15] : !mu0[15];

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      for (int j = 0; j < 4; j++) begin
        logic [31:0] pre_word;
        logic [31:0] first_word;
        pre_word = set[0] ? pre_words[3-j] : pre_words[4-j];
        first_word = set[0] ? first_words[3-j] : first_words[4-j];
        pre_point[set][j] = set[1] ? $signed(pre_word[15:0]) : $signed(pre_word[31:16]);
        first_point[set][j] = set[1] ? $signed(first_word[15:0]) : $signed(first_word[31:16]);
      end
    end
  end

  function automatic logic signed [19:0] cubic_term(input logic signed [15:0] x [4]);
    return 20'(x[3]) - 20'(x[0]) + (20'(x[1]) <<< 1) + 20'(x[1]) - (20'(x[2]) <<< 1) - 20'(x[2]);
  endfunction

  function automatic logic signed [19:0] lower_term(input logic signed [15:0] x [4], input logic [1:0] index);
    case (index)
      2'd0: return 20'(x[1]) <<< 1;
      2'd1: return 20'(x[2]) - 20'(x[0]);
      default: return (20'(x[0]) <<< 1) - (20'(x[1]) <<< 2) - 20'(x[1]) + (20'(x[2]) <<< 2) - 20'(x[3]);
    endcase
  endfunction

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      cubic[set] = cubic_term(pre_point[set]);
      step_coefficient[set] = lower_term(first_point[set], coefficient_select);
    end
  end

  // Lane to set: early I, prompt I, late I, early Q, prompt Q, late Q.
  function automatic int lane_set(input int lane, input logic prompt_late);
    int set;
    set = (lane < 3) ? 0 : 2;
    if (lane % 3 == 2 || (lane % 3 == 1 && prompt_late)) begin
      set = set + 1;
    end
    return set;
  endfunction

  function automatic logic [11:0] fraction(input logic [15:4] value, input int lane);
    return (lane % 3 == 1) ? value[15:4] : {~value[15], value[14:4]};
  endfunction

  // HORNER LANES
  // The coefficient, Horner and replica registers are written in a few slots of the frame, each
  // group under a clock gate enabled from the schedule's flip-flops.
  logic held_clock;
  logic horner_clock;
  logic replica_clock;

  pimc_icg u_icg_held (
    .clk     (clk),
    .enable  (first_active),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  pimc_icg u_icg_horner (
    .clk     (clk),
    .enable  (horner_load),
    .scan_en (scan_en),
    .gclk    (horner_clock)
  );

  pimc_icg u_icg_replica (
    .clk     (clk),
    .enable  (final_step),
    .scan_en (scan_en),
    .gclk    (replica_clock)
  );

  logic signed [20:0] horner [LANES];
  logic signed [19:0] held [LANES];
  logic signed [15:0] result [LANES];
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;

  // Every user of a lane takes at most its low 36 bits, so the products are formed modulo 2^36.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Only lanes 2 and 3 multiply by a gain, and every other update operand has 16 bits.
    localparam int B_BITS = (lane == 2 || lane == 3) ? 18 : 16;

    logic signed [20:0] multiplicand;
    logic [B_BITS-1:0] multiplier;
    logic signed [34:0] sum;
    logic signed [22:0] next;

    // The update operands are zero outside their slots, so they are merged by an OR.
    assign multiplicand = aux_a[lane] | (aux_active ? 21'sd0 : horner[lane]);
    assign multiplier = B_BITS'(aux_b[lane]) | (aux_active ? B_BITS'(0) : B_BITS'(fraction(fraction_now, lane)));

    pimc_branch_mul #(
      .A_WIDTH  (21),
      .B_WIDTH  (B_BITS),
      .WIDTH    (36)
    ) u_mul (
      .clk  (clk),
      .a    (multiplicand),
      .b      (multiplier),
      .negate (aux_active && aux_negate[lane]),
      .sum    (lane_sum[lane]),
      .carry  (lane_carry[lane])
    );

    assign sum = 35'(lane_sum[lane] + lane_carry[lane] + (36'(held[lane]) <<< 12));
    assign next = 23'(sum >>> 12);
    assign result[lane] = ((next >>> 1) > 23'sd32767) ? 16'sd32767 : ((next >>> 1) < -23'sd32768) ? -16'sd32768 : 16'(next >>> 1);

    always_ff @(posedge held_clock) begin
      held[lane] <= step_coefficient[lane_set(lane, first_prompt_late)];
    end

    always_ff @(posedge horner_clock) begin
      horner[lane] <= pre_add ? 21'(cubic[lane_set(lane, pre_prompt_late)]) : 21'(next);
    end
  end

  // REPLICA REGISTERS
  assign prompt_next_i = result[1];
  assign prompt_next_q = result[4];

  always_ff @(posedge replica_clock) begin
    early_i <= result[0];
    late_i <= result[2];
    early_q <= result[3];
    late_q <= result[5];
  end

  function automatic logic signed [15:0] difference(input logic signed [15:0] late, input logic signed [15:0] early);
    logic signed [16:0] value;
    value = 17'(late) - 17'(early);
    return (value > 17'sd32767) ? 16'sd32767 : (value < -17'sd32768) ? -16'sd32768 : 16'(value);
  endfunction

  for (genvar source = 0; source < 2; source++) begin : g_source
    logic prompt_clock;
    logic diff_clock;
    logic prompt_load;
    logic diff_load;
    logic signed [15:0] prompt_reg_i;
    logic signed [15:0] prompt_reg_q;
    logic signed [15:0] diff_reg_i;
    logic signed [15:0] diff_reg_q;

    assign prompt_load = final_step && second_source == 1'(source);
    assign diff_load = slot == 5'(7 + source);

    pimc_icg u_icg_prompt (
      .clk     (clk),
      .enable  (prompt_load),
      .scan_en (scan_en),
      .gclk    (prompt_clock)
    );

    pimc_icg u_icg_diff (
      .clk     (clk),
      .enable  (diff_load),
      .scan_en (scan_en),
      .gclk    (diff_clock)
    );

    always_ff @(posedge prompt_clock) begin
      prompt_reg_i <= result[1];
      prompt_reg_q <= result[4];
    end

    always_ff @(posedge diff_clock) begin
      diff_reg_i <= difference(late_i, early_i);
      diff_reg_q <= difference(late_q, early_q);
    end

    assign prompt_i[source] = prompt_reg_i;
    assign prompt_q[source] = prompt_reg_q;
    assign diff_i[source] = diff_reg_i;
    assign diff_q[source] = diff_reg_q;
  end

endmodule

`default_nettype wire
