// Second stage of a Horner step: the registered sum and carry added, scaled and limited.
`default_nettype none

module pimc_branch_horner (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [39:0]        sum,        // only bits 34:0 are used
  input  wire  [39:0]        carry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [20:0] next,
  output logic signed [15:0] result
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] total;                    // the low twelve bits only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] scaled;

  assign total = sum[34:0] + carry[34:0];
  assign scaled = $signed(total[34:12]);
  assign next = scaled[20:0];
  assign result = ((scaled >>> 1) > 23'sd32767) ? 16'sd32767 : ((scaled >>> 1) < -23'sd32768) ? -16'sd32768 : 16'(scaled >>> 1);

endmodule

`default_nettype wire
