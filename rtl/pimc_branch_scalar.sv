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

  // The lane operands are an AND-OR of registered one-hot selects, one for each source of a term, so
  // that no encoded select sits in front of the multipliers. The selects are held once per lane, so
  // that no copy drives more than about forty loads, and keep stops synthesis from merging the
  // copies. Lanes 0 and 1 take y, z, g and e, lanes 2 and 3 g, e and z, and lanes 4 and 5 q.
  logic [1:0] prompt_next;
  logic [1:0] output_next;                 // the square of z and of g
  logic [1:0] mix_next;
  logic correlation_next;
  logic error_next;
  logic [1:0] ungained_next;               // z for its square or for the mix
  logic [1:0] take_prompt [2];
  logic [1:0] take_output [4];
  logic [1:0] take_mix [2];
  logic take_correlation [4];
  logic take_error [2];
  logic [1:0] take_ungained [2];
  logic [1:0] take_slope [2];              // q for its square

  assign prompt_next = {use_next == USE_PROMPT && use_source_next, use_next == USE_PROMPT && !use_source_next};
  assign output_next = {use_next == USE_OUTPUT && use_source_next, use_next == USE_OUTPUT && !use_source_next};
  assign mix_next = {use_next == USE_MIX && use_source_next, use_next == USE_MIX && !use_source_next};
  assign correlation_next = use_next == USE_CORRELATION;
  assign error_next = use_next == USE_MIX || use_next == USE_CORRELATION;
  assign ungained_next = {(use_next == USE_OUTPUT || use_next == USE_MIX) && use_source_next, (use_next == USE_OUTPUT || use_next == USE_MIX) && !use_source_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_now <= USE_NONE;
      use_source <= 1'b0;
      diff_square <= 1'b0;
      aux_active <= 1'b0;
    end else begin
      use_now <= use_next;
      use_source <= use_source_next;
      diff_square <= phase_next[0] || phase_next[1];
      aux_active <= use_next != USE_NONE;
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_take
    if (lane < 2) begin : g_front
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          take_prompt[lane] <= '0;
          take_output[lane] <= '0;
          take_correlation[lane] <= 1'b0;
          take_error[lane] <= 1'b0;
          take_ungained[lane] <= '0;
        end else begin
          take_prompt[lane] <= prompt_next;
          take_output[lane] <= output_next;
          take_correlation[lane] <= correlation_next;
          take_error[lane] <= error_next;
          take_ungained[lane] <= ungained_next;
        end
      end
    end else if (lane < 4) begin : g_middle
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          take_output[lane] <= '0;
          take_correlation[lane] <= 1'b0;
          take_mix[lane-2] <= '0;
        end else begin
          take_output[lane] <= output_next;
          take_correlation[lane] <= correlation_next;
          take_mix[lane-2] <= mix_next;
        end
      end
    end else begin : g_back
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          take_slope[lane-4] <= '0;
        end else begin
          take_slope[lane-4] <= {phase_next[1], phase_next[0]};
        end
      end
    end
  end

  assign aux_negate = {2'b00, |take_mix[1], 3'b000};

  function automatic logic signed [20:0] pick21(input logic select, input logic signed [17:0] value);
    return select ? 21'(value) : 21'sd0;
  endfunction

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    return select ? value : 18'sd0;
  endfunction

  always_comb begin
    aux_a[0] = pick21(take_prompt[0][0], 18'(prompt_i[0])) | pick21(take_prompt[0][1], 18'(prompt_i[1]))
             | pick21(take_output[0][0], 18'(output_i[0])) | pick21(take_output[0][1], 18'(output_i[1]))
             | pick21(take_error[0], 18'(error_i));
    aux_b[0] = pick18(take_prompt[0][0], 18'(prompt_i[0])) | pick18(take_prompt[0][1], 18'(prompt_i[1]))
             | pick18(take_ungained[0][0], 18'(output_i[0])) | pick18(take_ungained[0][1], 18'(output_i[1]))
             | pick18(take_correlation[0], 18'(slope_i[0]));
    aux_a[1] = pick21(take_prompt[1][0], 18'(prompt_q[0])) | pick21(take_prompt[1][1], 18'(prompt_q[1]))
             | pick21(take_output[1][0], 18'(output_q[0])) | pick21(take_output[1][1], 18'(output_q[1]))
             | pick21(take_error[1], 18'(error_q));
    aux_b[1] = pick18(take_prompt[1][0], 18'(prompt_q[0])) | pick18(take_prompt[1][1], 18'(prompt_q[1]))
             | pick18(take_ungained[1][0], 18'(output_q[0])) | pick18(take_ungained[1][1], 18'(output_q[1]))
             | pick18(take_correlation[1], 18'(slope_q[0]));
    aux_a[2] = pick21(take_output[2][0], gain_i[0]) | pick21(take_output[2][1], gain_i[1])
             | pick21(|take_mix[0], 18'(error_q)) | pick21(take_correlation[2], 18'(error_i));
    aux_b[2] = pick18(take_output[2][0], gain_i[0]) | pick18(take_output[2][1], gain_i[1])
             | pick18(take_mix[0][0], 18'(output_i[0])) | pick18(take_mix[0][1], 18'(output_i[1]))
             | pick18(take_correlation[2], 18'(slope_i[1]));
    aux_a[3] = pick21(take_output[3][0], gain_q[0]) | pick21(take_output[3][1], gain_q[1])
             | pick21(|take_mix[1], 18'(error_i)) | pick21(take_correlation[3], 18'(error_q));
    aux_b[3] = pick18(take_output[3][0], gain_q[0]) | pick18(take_output[3][1], gain_q[1])
             | pick18(take_mix[1][0], 18'(output_q[0])) | pick18(take_mix[1][1], 18'(output_q[1]))
             | pick18(take_correlation[3], 18'(slope_q[1]));
    aux_a[4] = pick21(take_slope[0][0], 18'(slope_i[0])) | pick21(take_slope[0][1], 18'(slope_i[1]));
    aux_b[4] = pick18(take_slope[0][0], 18'(slope_i[0])) | pick18(take_slope[0][1], 18'(slope_i[1]));
    aux_a[5] = pick21(take_slope[1][0], 18'(slope_q[0])) | pick21(take_slope[1][1], 18'(slope_q[1]));
    aux_b[5] = pick18(take_slope[1][0], 18'(slope_q[0])) | pick18(take_slope[1][1], 18'(slope_q[1]));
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
  logic [4:0] mix_shift [2];               // one copy for each part of the product
  logic signed [17:0] mix_gain_i;
  logic signed [17:0] mix_gain_q;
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
        mix_gain_i <= gain_i[source_stage];
        mix_gain_q <= gain_q[source_stage];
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

  for (genvar part = 0; part < 2; part++) begin : g_mix_shift
    (* keep *)
    always_ff @(posedge clk) begin
      if (use_stage == USE_MIX) begin
        mix_shift[part] <= shift_g[source_stage];
      end
    end
  end

  // GAIN UPDATE
  // The old gain and the shift are held with the product. Only this update writes the gain, and the
  // shift of source 0 is ready in the slot in which its product is registered.
  // A shifted product beyond 21 bits saturates the gain by its sign alone, so its range is checked
  // on the product for each shift, beside the shift itself.
  function automatic logic signed [17:0] step_gain(input logic signed [17:0] gain, input logic signed [32:0] product_value, input logic [4:0] shift);
    logic signed [20:0] shifted;
    logic [31:0] fits;
    logic signed [21:0] total;
    shifted = 21'(product_value >>> shift);
    for (int amount = 0; amount < 32; amount++) begin
      fits[amount] = (product_value >>> (20 + amount)) == 33'sd0 || (product_value >>> (20 + amount)) == -33'sd1;
    end
    if (!fits[shift]) begin
      return product_value[32] ? -18'sd131072 : 18'sd131071;
    end
    total = 22'(gain) + 22'(shifted);
    return (total > 22'sd131071) ? 18'sd131071 : (total < -22'sd131072) ? -18'sd131072 : 18'(total);
  endfunction

  always_comb begin
    gain_write = '0;
    if (gain_pending) begin
      gain_write[mix_owner] = 1'b1;
    end
    gain_new_i = step_gain(mix_gain_i, mix_i, mix_shift[0]);
    gain_new_q = step_gain(mix_gain_q, mix_q, mix_shift[1]);
  end

endmodule

`default_nettype wire
