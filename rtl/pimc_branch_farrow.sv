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
  input  wire  [31:0]        sample0 [5],     // each zero outside the slots of its source
  input  wire  [31:0]        sample1 [5],
  input  wire  [15:4]        mu0,
  input  wire  [15:4]        mu1,
  input  wire                aux_active,
  input  wire  signed [20:0] aux_a [6],
  input  wire  signed [17:0] aux_b [6],
  input  wire  [5:0]         aux_negate,
  output logic [39:0]        lane_sum [6],     // product = sum + carry, modulo 2^40
  output logic [39:0]        lane_carry [6],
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
  logic word_source;
  logic coefficient_load;
  logic [1:0] coefficient_select;
  logic second_source;
  logic final_step;
  logic second_active;
  logic [15:4] fraction_now;

  // Decoded a cycle ahead, so that the lane selects come straight from flip-flops. The fraction of the
  // source is taken a cycle early too, which is safe because the delays change only in slots 16 to 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_add <= 1'b1;
      word_source <= 1'b0;
      coefficient_load <= 1'b1;
      coefficient_select <= 2'd2;
      second_active <= 1'b0;
      second_source <= 1'b0;
      final_step <= 1'b0;
      fraction_now <= '0;
    end else begin
      pre_add <= slot_next == 5'd0 || slot_next == 5'd1;
      word_source <= slot_next[0];
      coefficient_load <= slot_next <= 5'd5;
      coefficient_select <= (slot_next <= 5'd1) ? 2'd2 : (slot_next <= 5'd3) ? 2'd1 : 2'd0;
      second_active <= slot_next >= 5'd2 && slot_next <= 5'd7;
      second_source <= slot_next[0];
      final_step <= slot_next == 5'd6 || slot_next == 5'd7;
      fraction_now <= slot_next[0] ? mu0 : mu1;
    end
  end

  // COEFFICIENTS
  // Sets 0 and 1 are the early and late samples of I, sets 2 and 3 those of Q. The prompt lanes take
  // the early or the late set, so the coefficients are formed once per set. Each coefficient is
  // formed a cycle ahead of its step and enters the product as an addend, so the step itself ends in
  // one adder.
  logic [31:0] words [5];
  logic prompt_late;
  logic signed [15:0] point [4][4];          // set, x[-1] to x[2]
  logic signed [19:0] cubic [4];
  logic signed [19:0] step_coefficient [4];

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      words[m] = sample0[m] | sample1[m];
    end
  end

  assign prompt_late = word_source ? !mu1[15] : !mu0[15];

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      for (int j = 0; j < 4; j++) begin
        logic [31:0] word;
        word = set[0] ? words[3-j] : words[4-j];
        point[set][j] = set[1] ? $signed(word[15:0]) : $signed(word[31:16]);
      end
    end
  end

  // Each coefficient is one carry-save tree and one adder. Negative terms enter inverted, and
  // their ones are made up in free low bits and a constant row.
  function automatic logic signed [19:0] sum_rows(input logic [19:0] rows [7], input int count);
    logic [19:0] level [7];
    logic [19:0] next [7];
    int n;
    level = rows;
    n = count;
    for (int l = 0; l < 4; l++) begin
      next = '{default: '0};
      for (int g = 0; g < 2; g++) begin
        if (3 * g + 2 < n) begin
          next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 7; r++) begin
        if (r >= (n / 3) * 3 && r < n) begin
          next[(n / 3) * 2 + r - (n / 3) * 3] = level[r];
        end
      end
      level = next;
      n = (n / 3) * 2 + n % 3;
    end
    return $signed(level[0] + level[1]);
  endfunction

  // -x[-1] + 3 x[0] - 3 x[1] + x[2]
  function automatic logic signed [19:0] cubic_term(input logic signed [15:0] x [4]);
    logic [19:0] rows [7];
    rows[0] = 20'(x[3]);
    rows[1] = ~20'(x[0]);
    rows[2] = (20'(x[1]) << 1) | 20'd1;
    rows[3] = 20'(x[1]);
    rows[4] = ~(20'(x[2]) << 1);
    rows[5] = ~20'(x[2]);
    rows[6] = 20'd2;
    return sum_rows(rows, 7);
  endfunction

  // 2 x[-1] - 5 x[0] + 4 x[1] - x[2]
  function automatic logic signed [19:0] square_term(input logic signed [15:0] x [4]);
    logic [19:0] rows [7];
    rows = '{default: '0};
    rows[0] = 20'(x[0]) << 1;
    rows[1] = ~(20'(x[1]) << 2);
    rows[2] = ~20'(x[1]);
    rows[3] = (20'(x[2]) << 2) | 20'd3;
    rows[4] = ~20'(x[3]);
    return sum_rows(rows, 5);
  endfunction

  // The three lower coefficients are formed side by side and picked afterwards, so that the
  // select, which has a large fanout, is needed only at the end of the cycle.
  always_comb begin
    for (int set = 0; set < 4; set++) begin
      logic signed [19:0] square;
      logic signed [19:0] linear;
      logic signed [19:0] constant;
      cubic[set] = cubic_term(point[set]);
      square = square_term(point[set]);
      linear = 20'(point[set][2]) - 20'(point[set][0]);
      constant = 20'(point[set][1]) <<< 1;
      case (coefficient_select)
        2'd0: step_coefficient[set] = constant;
        2'd1: step_coefficient[set] = linear;
        default: step_coefficient[set] = square;
      endcase
    end
  end

  // Lane to set: early I, prompt I, late I, early Q, prompt Q, late Q.
  function automatic int lane_set(input int lane, input logic late);
    int set;
    set = (lane < 3) ? 0 : 2;
    if (lane % 3 == 2 || (lane % 3 == 1 && late)) begin
      set = set + 1;
    end
    return set;
  endfunction

  function automatic logic [11:0] fraction(input logic [15:4] value, input int lane);
    return (lane % 3 == 1) ? value[15:4] : {~value[15], value[14:4]};
  endfunction

  // HORNER LANES
  logic signed [20:0] horner [LANES];
  logic signed [19:0] held [LANES];
  logic signed [15:0] result [LANES];
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [20:0] multiplicand;
    logic [17:0] multiplier;
    logic [39:0] addend;
    logic signed [20:0] next;

    // The update operands are zero outside their slots, so they are merged by an OR.
    assign multiplicand = aux_a[lane] | (aux_active ? 21'sd0 : horner[lane]);
    assign multiplier = aux_b[lane] | (aux_active ? 18'd0 : {6'd0, fraction(fraction_now, lane)});
    assign addend = aux_active ? 40'd0 : 40'(held[lane]) <<< 12;

    pimc_branch_mul #(
      .A_WIDTH  (21),
      .B_WIDTH  (18)
    ) u_mul (
      .clk  (clk),
      .a    (multiplicand),
      .b      (multiplier),
      .negate (aux_active && aux_negate[lane]),
      .addend (addend),
      .sum    (lane_sum[lane]),
      .carry  (lane_carry[lane])
    );

    // The step's adder is a module of its own, so that synthesis maps it for its own delay rather
    // than trading it against the slack of the coefficient logic beside it.
    pimc_branch_horner u_horner (
      .sum    (lane_sum[lane]),
      .carry  (lane_carry[lane]),
      .next   (next),
      .result (result[lane])
    );

    always_ff @(posedge clk) begin
      if (coefficient_load) begin
        held[lane] <= step_coefficient[lane_set(lane, prompt_late)];
      end
      if (pre_add) begin
        horner[lane] <= 21'(cubic[lane_set(lane, prompt_late)]);
      end else if (second_active && !final_step) begin
        horner[lane] <= next;
      end
    end
  end

  // REPLICA REGISTERS
  assign prompt_next_i = result[1];
  assign prompt_next_q = result[4];

  always_ff @(posedge clk) begin
    if (final_step) begin
      early_i <= result[0];
      late_i <= result[2];
      early_q <= result[3];
      late_q <= result[5];
    end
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
