// Delay-lock loop filter shared by both sources, three stages with source 1 one cycle behind.
`default_nettype none

module pimc_branch_loop
  import pimc_pkg::*;
(
  input  wire                clk,
  input  wire                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [PHASES-1:0]  phase,    // only the phases of this unit are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  signed [32:0] correlation [2],
  input  wire  [4:0]         lead_diff [2],
  input  wire  [3:0]         loop_kp,
  input  wire  [3:0]         loop_ki,
  input  wire  [23:0]        delay [2],
  input  wire  signed [16:0] integ [2],
  output logic [1:0]         delay_write,
  output logic [23:0]        delay_new,
  output logic               delay_rise,      // integer part of delay_new is one above the old
  output logic               delay_fall,
  output logic signed [16:0] integ_new
);

  function automatic logic signed [16:0] limit17(input logic signed [48:0] value);
    return (value > 49'sd65535) ? 17'sd65535 : (value < -49'sd65535) ? -17'sd65535 : 17'(value);
  endfunction

  // Shifts in the loop round to nearest, because a floor bias would be integrated into a delay offset.
  // rnd(x, n) is split across two stages: x shifted by n - 1 (or doubled for n = 0) is registered,
  // and its last bit is added as a carry with the next shift by one.
  function automatic logic signed [17:0] half_shift(input logic signed [16:0] value, input logic [3:0] shift);
    return (shift == 4'd0) ? 18'(value) <<< 1 : 18'(value) >>> (shift - 4'd1);
  endfunction

  // DISCRIMINATOR AND GAINS
  logic source_a;
  logic valid_a;
  logic signed [16:0] error;
  logic signed [17:0] proportional_a;
  logic signed [17:0] increment_a;

  assign error = limit17((49'(correlation[phase[4]]) <<< 16) >>> lead_diff[phase[4]]);

  // Each stage works in two cycles of the frame and is clocked only then.
  logic first_clock;

  pimc_icg u_icg_first (
    .clk     (clk),
    .enable  (phase[3] || phase[4]),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge clk) begin
    valid_a <= phase[3] || phase[4];
    source_a <= phase[4];
  end

  always_ff @(posedge first_clock) begin
    proportional_a <= half_shift(error, loop_kp);
    increment_a <= half_shift(error, loop_ki);
  end

  // PROPORTIONAL AND INTEGRAL TERMS
  // The step is formed here from three sums in parallel, so that the last stage holds only the
  // fraction carry. The integrator sum picks which of them is the step.
  logic source_b;
  logic valid_b;
  logic signed [16:0] step_b;
  logic signed [16:0] integ_b;
  logic increment_up_b;
  logic increment_down_b;
  logic [23:0] current;
  logic signed [16:0] integ_old;
  logic signed [17:0] integ_sum;
  logic signed [18:0] total_sum;
  logic signed [18:0] high_sum;
  logic signed [18:0] low_sum;

  assign integ_sum = 18'(integ[source_a]) + 18'(increment_a >>> 1) + 18'(increment_a[0]);
  assign total_sum = 19'(proportional_a >>> 1) + 19'(integ[source_a]) + 19'(increment_a >>> 1) + 19'(proportional_a[0]) + 19'(increment_a[0]);
  assign high_sum = 19'(proportional_a >>> 1) + 19'sd65535 + 19'(proportional_a[0]);
  assign low_sum = 19'(proportional_a >>> 1) - 19'sd65535 + 19'(proportional_a[0]);

  logic second_clock;

  pimc_icg u_icg_second (
    .clk     (clk),
    .enable  (valid_a),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge clk) begin
    valid_b <= valid_a;
    source_b <= source_a;
  end

  always_ff @(posedge second_clock) begin
    current <= delay[source_a];
    integ_old <= integ[source_a];
    increment_up_b <= increment_a > 0;
    increment_down_b <= increment_a < -18'sd1;
    integ_b <= limit17(49'(integ_sum));
    if (integ_sum > 18'sd65535) begin
      step_b <= limit17(49'(high_sum));
    end else if (integ_sum < -18'sd65535) begin
      step_b <= limit17(49'(low_sum));
    end else begin
      step_b <= limit17(49'(total_sum));
    end
  end

  // DELAY STEP AND LIMITS
  // The step is below one sample and the delay stays within its limits, so the integer part moves
  // by at most one, and only a carry from 240 or a borrow from 16 crosses a limit. The delay and
  // integrator of the source are taken a cycle early. Nothing writes them in between, because a
  // load lands at a frame edge, which comes no earlier than this stage of source 1.
  logic signed [17:0] fraction_sum;
  logic carry;
  logic borrow;
  logic at_top;
  logic at_bottom;

  assign fraction_sum = $signed({2'b00, current[15:0]}) + 18'(step_b);
  assign carry = fraction_sum[17:16] == 2'b01;
  assign borrow = fraction_sum[17];
  assign at_top = current[23:16] == DELAY_MAX[23:16];
  assign at_bottom = current[23:16] == DELAY_MIN[23:16];

  always_comb begin
    delay_write = '0;
    if (valid_b) begin
      delay_write[source_b] = 1'b1;
    end
    delay_rise = carry && !at_top;
    delay_fall = borrow && !at_bottom;
    if (carry && at_top) begin
      delay_new = DELAY_MAX;
      integ_new = increment_up_b ? integ_old : integ_b;
    end else if (borrow && at_bottom) begin
      delay_new = DELAY_MIN;
      integ_new = increment_down_b ? integ_old : integ_b;
    end else begin
      delay_new = {delay_rise ? current[23:16] + 8'd1 : delay_fall ? current[23:16] - 8'd1 : current[23:16], fraction_sum[15:0]};
      integ_new = integ_b;
    end
  end

endmodule

`default_nettype wire
