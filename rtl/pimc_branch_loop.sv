// Delay-lock loop filter shared by both sources, three stages with source 1 one cycle behind.
`default_nettype none

module pimc_branch_loop
  import pimc_pkg::*;
(
  input  wire                clk,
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
  output logic signed [16:0] integ_new
);

  function automatic logic signed [16:0] limit17(input logic signed [48:0] value);
    return (value > 49'sd65535) ? 17'sd65535 : (value < -49'sd65535) ? -17'sd65535 : 17'(value);
  endfunction

  // Shifts in the loop round to nearest, because a floor bias would be integrated into a delay offset.
  function automatic logic signed [16:0] round_shift(input logic signed [16:0] value, input logic [3:0] shift);
    logic signed [17:0] biased;
    biased = 18'(value);
    if (shift != 4'd0) begin
      biased = biased + (18'sd1 <<< (shift - 4'd1));
    end
    return 17'(biased >>> shift);
  endfunction

  // DISCRIMINATOR
  logic source_a;
  logic signed [16:0] error_a;
  logic valid_a;

  always_ff @(posedge clk) begin
    valid_a <= phase[3] || phase[4];
    source_a <= phase[4];
    error_a <= limit17((49'(correlation[phase[4]]) <<< 16) >>> lead_diff[phase[4]]);
  end

  // PROPORTIONAL AND INTEGRAL TERMS
  logic source_b;
  logic valid_b;
  logic signed [16:0] proportional_b;
  logic signed [16:0] increment_b;
  logic signed [16:0] integ_b;

  always_ff @(posedge clk) begin
    valid_b <= valid_a;
    source_b <= source_a;
    proportional_b <= round_shift(error_a, loop_kp);
    increment_b <= round_shift(error_a, loop_ki);
    integ_b <= limit17(49'(integ[source_a]) + 49'(round_shift(error_a, loop_ki)));
  end

  // DELAY STEP AND LIMITS
  logic signed [16:0] step;
  logic signed [25:0] candidate;

  assign step = limit17(49'(proportional_b) + 49'(integ_b));
  assign candidate = $signed({2'b00, delay[source_b]}) + 26'(step);

  always_comb begin
    delay_write = '0;
    if (valid_b) begin
      delay_write[source_b] = 1'b1;
    end
    if (candidate > $signed({2'b00, DELAY_MAX})) begin
      delay_new = DELAY_MAX;
      integ_new = (increment_b <= 0) ? integ_b : integ[source_b];
    end else if (candidate < $signed({2'b00, DELAY_MIN})) begin
      delay_new = DELAY_MIN;
      integ_new = (increment_b >= 0) ? integ_b : integ[source_b];
    end else begin
      delay_new = candidate[23:0];
      integ_new = integ_b;
    end
  end

endmodule

`default_nettype wire
