// Gain and discriminator products, squared magnitudes and the gain update, on the Farrow multipliers.
`default_nettype none

module pimc_branch_scalar
  import pimc_pkg::*;
(
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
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
  input  wire  [31:0]        power [2],
  input  wire  [31:0]        power_z [2],
  input  wire  [31:0]        power_q [2],
  input  wire  [31:0]        power_line [2][TAPS-1],
  input  wire  [4:0]         pmin_log2,
  input  wire  [2:0]         step_w,
  input  wire  [2:0]         step_g,
  input  wire  [35:0]        lane_sum [6],
  input  wire  [35:0]        lane_carry [6],

  output logic               aux_active,
  output logic signed [20:0] aux_a [6],
  output logic signed [17:0] aux_b [6],
  output logic [5:0]         aux_negate,
  output logic [31:0]        prompt_power [2],
  output logic [31:0]        output_power [2],
  output logic [31:0]        diff_power [2],
  output logic signed [32:0] correlation [2],
  output logic [4:0]         shift_w [2],
  output logic [4:0]         lead_diff [2],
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
  // that no encoded select sits in front of the multipliers.
  logic [1:0] take_prompt;
  logic [1:0] take_output;                 // the square of z and of g
  logic [1:0] take_mix;
  logic take_correlation;
  logic take_error;
  logic [1:0] take_ungained;               // z for its square or for the mix
  logic [1:0] take_slope;                  // q for its square

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_now <= USE_NONE;
      use_source <= 1'b0;
      diff_square <= 1'b0;
      aux_active <= 1'b0;
      take_prompt <= '0;
      take_output <= '0;
      take_mix <= '0;
      take_correlation <= 1'b0;
      take_error <= 1'b0;
      take_ungained <= '0;
      take_slope <= '0;
    end else begin
      use_now <= use_next;
      use_source <= use_source_next;
      diff_square <= phase_next[0] || phase_next[1];
      aux_active <= use_next != USE_NONE;
      take_prompt <= {use_next == USE_PROMPT && use_source_next, use_next == USE_PROMPT && !use_source_next};
      take_output <= {use_next == USE_OUTPUT && use_source_next, use_next == USE_OUTPUT && !use_source_next};
      take_mix <= {use_next == USE_MIX && use_source_next, use_next == USE_MIX && !use_source_next};
      take_correlation <= use_next == USE_CORRELATION;
      take_error <= use_next == USE_MIX || use_next == USE_CORRELATION;
      take_ungained <= {(use_next == USE_OUTPUT || use_next == USE_MIX) && use_source_next, (use_next == USE_OUTPUT || use_next == USE_MIX) && !use_source_next};
      take_slope <= {phase_next[1], phase_next[0]};
    end
  end

  assign aux_negate = {2'b00, |take_mix, 3'b000};

  function automatic logic signed [20:0] pick21(input logic select, input logic signed [17:0] value);
    return select ? 21'(value) : 21'sd0;
  endfunction

  function automatic logic signed [17:0] pick18(input logic select, input logic signed [17:0] value);
    return select ? value : 18'sd0;
  endfunction

  always_comb begin
    aux_a[0] = pick21(take_prompt[0], 18'(prompt_i[0])) | pick21(take_prompt[1], 18'(prompt_i[1]))
             | pick21(take_output[0], 18'(output_i[0])) | pick21(take_output[1], 18'(output_i[1]))
             | pick21(take_error, 18'(error_i));
    aux_b[0] = pick18(take_prompt[0], 18'(prompt_i[0])) | pick18(take_prompt[1], 18'(prompt_i[1]))
             | pick18(take_ungained[0], 18'(output_i[0])) | pick18(take_ungained[1], 18'(output_i[1]))
             | pick18(take_correlation, 18'(slope_i[0]));
    aux_a[1] = pick21(take_prompt[0], 18'(prompt_q[0])) | pick21(take_prompt[1], 18'(prompt_q[1]))
             | pick21(take_output[0], 18'(output_q[0])) | pick21(take_output[1], 18'(output_q[1]))
             | pick21(take_error, 18'(error_q));
    aux_b[1] = pick18(take_prompt[0], 18'(prompt_q[0])) | pick18(take_prompt[1], 18'(prompt_q[1]))
             | pick18(take_ungained[0], 18'(output_q[0])) | pick18(take_ungained[1], 18'(output_q[1]))
             | pick18(take_correlation, 18'(slope_q[0]));
    aux_a[2] = pick21(take_output[0], gain_i[0]) | pick21(take_output[1], gain_i[1])
             | pick21(|take_mix, 18'(error_q)) | pick21(take_correlation, 18'(error_i));
    aux_b[2] = pick18(take_output[0], gain_i[0]) | pick18(take_output[1], gain_i[1])
             | pick18(take_mix[0], 18'(output_i[0])) | pick18(take_mix[1], 18'(output_i[1]))
             | pick18(take_correlation, 18'(slope_i[1]));
    aux_a[3] = pick21(take_output[0], gain_q[0]) | pick21(take_output[1], gain_q[1])
             | pick21(|take_mix, 18'(error_i)) | pick21(take_correlation, 18'(error_q));
    aux_b[3] = pick18(take_output[0], gain_q[0]) | pick18(take_output[1], gain_q[1])
             | pick18(take_mix[0], 18'(output_q[0])) | pick18(take_mix[1], 18'(output_q[1]))
             | pick18(take_correlation, 18'(slope_q[1]));
    aux_a[4] = pick21(take_slope[0], 18'(slope_i[0])) | pick21(take_slope[1], 18'(slope_i[1]));
    aux_b[4] = pick18(take_slope[0], 18'(slope_i[0])) | pick18(take_slope[1], 18'(slope_i[1]));
    aux_a[5] = pick21(take_slope[0], 18'(slope_q[0])) | pick21(take_slope[1], 18'(slope_q[1]));
    aux_b[5] = pick18(take_slope[0], 18'(slope_q[0])) | pick18(take_slope[1], 18'(slope_q[1]));
  end

  // STEP NORMALIZATION
  // Only the exponents of the normalization powers are used. The leading one of the largest of some
  // powers is that of their OR, and the floor 2^pmin_log2 enters as one more bit. One unit serves
  // both sources. A result is registered for source 1 only in the cycle before it is read (the tap
  // shift's two stages in phases 0 and 1, the gain shift in phase 2 and the delay error exponent in
  // phase 3) and for source 0 in every other cycle. Its inputs settle a few slots before their use.
  function automatic logic [5:0] lead36(input logic [35:0] value);
    logic [5:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    return position;
  endfunction

  logic [35:0] gain_power [2];
  logic lead_source;
  logic exponent_source;
  logic gain_source;
  logic diff_source;
  logic [34:0] energy;
  logic [35:0] floor_bit;
  logic [31:0] gain_norm [2];
  logic [31:0] diff_norm [2];
  logic [5:0] lead_w;
  logic signed [7:0] exponent_w;
  logic signed [7:0] exponent_g;
  logic [4:0] shift_g [2];

  assign lead_source = phase[0];
  assign exponent_source = phase[1];
  assign gain_source = phase[2];
  assign diff_source = phase[3];

  always_comb begin
    floor_bit = 36'd1 << pmin_log2;
    for (int s = 0; s < 2; s++) begin
      gain_norm[s] = output_power[s] | power_z[s];
      diff_norm[s] = diff_power[s] | power_q[s];
    end
    energy = 35'(prompt_power[lead_source]);
    for (int k = 0; k < TAPS - 1; k++) begin
      energy = energy + 35'(power_line[lead_source][k]);
    end
    exponent_w = 8'(lead_w) + 8'(lead36(gain_power[exponent_source])) + 8'(step_w) - 8'sd44;
    exponent_g = 8'(lead36(36'(gain_norm[gain_source]) | floor_bit)) + 8'(step_g) - 8'sd13;
  end

  always_ff @(posedge clk) begin
    lead_w <= lead36(36'(energy) | 36'(power[lead_source]) | floor_bit);
    shift_w[exponent_source] <= (exponent_w < 0) ? 5'd0 : exponent_w[4:0];
    shift_g[gain_source] <= (exponent_g < 0) ? 5'd0 : exponent_g[4:0];
    lead_diff[diff_source] <= 5'(lead36(36'(diff_norm[diff_source]) | floor_bit));
  end

  // RESULTS OF THE PREVIOUS SLOT
  logic [2:0] use_stage;
  logic source_stage;

  always_ff @(posedge clk) begin
    use_stage <= use_now;
    source_stage <= use_source;
  end

  logic [35:0] pair [3];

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
  logic [4:0] mix_shift;
  logic signed [17:0] mix_gain_i;
  logic signed [17:0] mix_gain_q;
  logic gain_pending;

  always_ff @(posedge clk) begin
    gain_pending <= use_stage == USE_MIX;
  end

  // RESULT CLOCK GATES
  // Each result is written in one slot of the frame, under a one-hot load registered beside
  // use_stage.
  logic [1:0] prompt_load;
  logic [1:0] output_load;
  logic mix_load;
  logic correlation_load;
  logic [1:0] diff_load;
  logic mix_clock;
  logic correlation_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_load <= '0;
      output_load <= '0;
      mix_load <= 1'b0;
      correlation_load <= 1'b0;
      diff_load <= '0;
    end else begin
      prompt_load <= {use_now == USE_PROMPT && use_source, use_now == USE_PROMPT && !use_source};
      output_load <= {use_now == USE_OUTPUT && use_source, use_now == USE_OUTPUT && !use_source};
      mix_load <= use_now == USE_MIX;
      correlation_load <= use_now == USE_CORRELATION;
      diff_load <= {diff_square && phase[1], diff_square && !phase[1]};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_power
    logic prompt_clock;
    logic output_clock;
    logic diff_clock;
    logic [31:0] prompt_reg;
    logic [31:0] output_reg;
    logic [35:0] gain_reg;
    logic [31:0] diff_reg;

    pimc_icg u_icg_prompt (
      .clk     (clk),
      .enable  (prompt_load[s]),
      .scan_en (scan_en),
      .gclk    (prompt_clock)
    );

    pimc_icg u_icg_output (
      .clk     (clk),
      .enable  (output_load[s]),
      .scan_en (scan_en),
      .gclk    (output_clock)
    );

    pimc_icg u_icg_diff (
      .clk     (clk),
      .enable  (diff_load[s]),
      .scan_en (scan_en),
      .gclk    (diff_clock)
    );

    always_ff @(posedge prompt_clock) begin
      prompt_reg <= pair[0][31:0];
    end

    always_ff @(posedge output_clock) begin
      output_reg <= pair[0][31:0];
      gain_reg <= pair[1][35:0];
    end

    always_ff @(posedge diff_clock) begin
      diff_reg <= pair[2][31:0];
    end

    assign prompt_power[s] = prompt_reg;
    assign output_power[s] = output_reg;
    assign gain_power[s] = gain_reg;
    assign diff_power[s] = diff_reg;
  end

  pimc_icg u_icg_mix (
    .clk     (clk),
    .enable  (mix_load),
    .scan_en (scan_en),
    .gclk    (mix_clock)
  );

  pimc_icg u_icg_correlation (
    .clk     (clk),
    .enable  (correlation_load),
    .scan_en (scan_en),
    .gclk    (correlation_clock)
  );

  always_ff @(posedge mix_clock) begin
    mix_i <= pair[0][32:0];
    mix_q <= pair[1][32:0];
    mix_owner <= source_stage;
    mix_shift <= shift_g[source_stage];
    mix_gain_i <= gain_i[source_stage];
    mix_gain_q <= gain_q[source_stage];
  end

  always_ff @(posedge correlation_clock) begin
    correlation[0] <= pair[0][32:0];
    correlation[1] <= pair[1][32:0];
  end

  // GAIN UPDATE
  // The old gain and the shift are held with the product. Only this update writes the gain, and the
  // shift of source 0 is ready in the slot in which its product is registered.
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
    gain_new_i = step_gain(mix_gain_i, mix_i, mix_shift);
    gain_new_q = step_gain(mix_gain_q, mix_q, mix_shift);
  end

endmodule

`default_nettype wire
