// Gain and discriminator products, squared magnitudes and the gain update, on the Farrow multipliers.
`default_nettype none

module pimc_branch_scalar
  import pimc_pkg::*;
(
  input  wire                clk,
  input  wire                rst_n,
  input  wire  [4:0]         slot_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [PHASES-1:0]  phase,         // only the phases of this unit are read
  input  wire  [PHASES-1:0]  phase_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  signed [15:0] error_i,
  input  wire  signed [15:0] error_q,
  input  wire  signed [15:0] output_i [2],
  input  wire  signed [15:0] output_q [2],
  input  wire  signed [15:0] slope_i [2],
  input  wire  signed [15:0] slope_q [2],
  input  wire  signed [15:0] prompt_i [2],
  input  wire  signed [15:0] prompt_q [2],
  input  wire  signed [17:0] gain_i [2],
  input  wire  signed [17:0] gain_q [2],
  input  wire  [4:0]         shift_g [2],
  input  wire  [39:0]        lane_sum [6],
  input  wire  [39:0]        lane_carry [6],

  output logic               aux_active,
  output logic signed [20:0] aux_a [6],
  output logic signed [17:0] aux_b [6],
  output logic [5:0]         aux_negate,
  output logic [35:0]        gain_power [2],
  output logic [31:0]        prompt_power [2],
  output logic [31:0]        output_power [2],
  output logic [31:0]        diff_power [2],
  output logic signed [32:0] correlation [2],
  output logic [1:0]         gain_write,
  output logic signed [17:0] gain_new_i,
  output logic signed [17:0] gain_new_q
);

  localparam logic [2:0] USE_NONE = 3'd0;
  localparam logic [2:0] USE_PROMPT = 3'd1;
  localparam logic [2:0] USE_OUTPUT = 3'd2;
  localparam logic [2:0] USE_MIX = 3'd3;
  localparam logic [2:0] USE_CORRELATION = 3'd4;

  // OPERANDS OF THE SLOT
  // Decoded a cycle ahead, so that the operand selects come straight from flip-flops.
  logic [2:0] use_now;
  logic use_source;
  logic diff_square;
  logic [2:0] use_next;
  logic use_source_next;

  always_comb begin
    use_next = USE_NONE;
    use_source_next = 1'b0;
    if (phase_next[0] || phase_next[2]) begin
      use_next = USE_MIX;
      use_source_next = phase_next[2];
    end else if (phase_next[1]) begin
      use_next = USE_CORRELATION;
    end else if (slot_next == 5'd7 || slot_next == 5'd8) begin
      use_next = USE_PROMPT;
      use_source_next = slot_next == 5'd8;
    end else if (slot_next == 5'd9 || slot_next == 5'd10) begin
      use_next = USE_OUTPUT;
      use_source_next = slot_next == 5'd10;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_now <= USE_NONE;
      use_source <= 1'b0;
      diff_square <= 1'b0;
    end else begin
      use_now <= use_next;
      use_source <= use_source_next;
      diff_square <= phase_next[0] || phase_next[1];
    end
  end

  assign aux_active = use_now != USE_NONE;
  assign aux_negate = (use_now == USE_MIX) ? 6'b001000 : 6'b000000;

  always_comb begin
    aux_a = '{default: '0};
    aux_b = '{default: '0};
    case (use_now)
      USE_PROMPT: begin
        aux_a[0] = 21'(prompt_i[use_source]);
        aux_b[0] = 18'(prompt_i[use_source]);
        aux_a[1] = 21'(prompt_q[use_source]);
        aux_b[1] = 18'(prompt_q[use_source]);
      end
      USE_OUTPUT: begin
        aux_a[0] = 21'(output_i[use_source]);
        aux_b[0] = 18'(output_i[use_source]);
        aux_a[1] = 21'(output_q[use_source]);
        aux_b[1] = 18'(output_q[use_source]);
        aux_a[2] = 21'(gain_i[use_source]);
        aux_b[2] = gain_i[use_source];
        aux_a[3] = 21'(gain_q[use_source]);
        aux_b[3] = gain_q[use_source];
      end
      USE_MIX: begin
        aux_a[0] = 21'(error_i);
        aux_b[0] = 18'(output_i[use_source]);
        aux_a[1] = 21'(error_q);
        aux_b[1] = 18'(output_q[use_source]);
        aux_a[2] = 21'(error_q);
        aux_b[2] = 18'(output_i[use_source]);
        aux_a[3] = 21'(error_i);
        aux_b[3] = 18'(output_q[use_source]);
      end
      USE_CORRELATION: begin
        aux_a[0] = 21'(error_i);
        aux_b[0] = 18'(slope_i[0]);
        aux_a[1] = 21'(error_q);
        aux_b[1] = 18'(slope_q[0]);
        aux_a[2] = 21'(error_i);
        aux_b[2] = 18'(slope_i[1]);
        aux_a[3] = 21'(error_q);
        aux_b[3] = 18'(slope_q[1]);
      end
      default: begin
      end
    endcase
    if (diff_square) begin
      aux_a[4] = 21'(slope_i[phase[1]]);
      aux_b[4] = 18'(slope_i[phase[1]]);
      aux_a[5] = 21'(slope_q[phase[1]]);
      aux_b[5] = 18'(slope_q[phase[1]]);
    end
  end

  // RESULTS OF THE PREVIOUS SLOT
  logic [2:0] use_stage;
  logic source_stage;
  logic diff_stage;
  logic diff_source_stage;

  always_ff @(posedge clk) begin
    use_stage <= use_now;
    source_stage <= use_source;
    diff_stage <= diff_square;
    diff_source_stage <= phase[1];
  end

  logic [39:0] pair [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      pair[m] = lane_sum[2*m] + lane_carry[2*m] + lane_sum[2*m+1] + lane_carry[2*m+1];
    end
  end

  // Error times the conjugate of the ungained output, held for the gain update.
  // The product in lane 3 is negated in the first stage, so each result is the sum of a lane pair.
  logic signed [32:0] mix_i;
  logic signed [32:0] mix_q;
  logic mix_owner;
  logic gain_pending;

  always_ff @(posedge clk) begin
    gain_pending <= use_stage == USE_MIX;
    case (use_stage)
      USE_PROMPT: begin
        prompt_power[source_stage] <= pair[0][31:0];
      end
      USE_OUTPUT: begin
        output_power[source_stage] <= pair[0][31:0];
        gain_power[source_stage] <= pair[1][35:0];
      end
      USE_MIX: begin
        mix_i <= pair[0][32:0];
        mix_q <= pair[1][32:0];
        mix_owner <= source_stage;
      end
      USE_CORRELATION: begin
        correlation[0] <= pair[0][32:0];
        correlation[1] <= pair[1][32:0];
      end
      default: begin
      end
    endcase
    if (diff_stage) begin
      diff_power[diff_source_stage] <= pair[2][31:0];
    end
  end

  // GAIN UPDATE
  function automatic logic signed [17:0] step_gain(input logic signed [17:0] gain, input logic signed [32:0] product_value, input logic [4:0] shift);
    logic signed [32:0] shifted;
    logic signed [20:0] limited;
    logic signed [21:0] total;
    shifted = product_value >>> shift;
    limited = (shifted > 33'sd524287) ? 21'sd524287 : (shifted < -33'sd524288) ? -21'sd524288 : 21'(shifted);
    total = 22'(gain) + 22'(limited);
    return (total > 22'sd131071) ? 18'sd131071 : (total < -22'sd131072) ? -18'sd131072 : 18'(total);
  endfunction

  always_comb begin
    gain_write = '0;
    if (gain_pending) begin
      gain_write[mix_owner] = 1'b1;
    end
    gain_new_i = step_gain(gain_i[mix_owner], mix_i, shift_g[mix_owner]);
    gain_new_q = step_gain(gain_q[mix_owner], mix_q, shift_g[mix_owner]);
  end

endmodule

`default_nettype wire
