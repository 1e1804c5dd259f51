// Miters of the surviving mutants against the expressions they were drawn from.
`default_nettype none

// SATURATION OF THE TAIL RESULTS (pimc_branch_array, sat16)
// The comparators see the 37-bit result shifted right by 17, a signed 20-bit value.

// bit 11 of the value inverted in 'value < -32768'
module tail_low_bit11 (
  input  wire signed [19:0] value,
  output wire               same
);
  wire signed [19:0] mutated = value ^ 20'sd2048;
  assign same = (value < -20'sd32768) == (mutated < -20'sd32768);
endmodule

// bit 13 of the value stuck at 0 in 'value > 32767'
module tail_high_bit13 (
  input  wire signed [19:0] value,
  output wire               same
);
  wire signed [19:0] mutated = value & ~20'sd8192;
  assign same = (value > 20'sd32767) == (mutated > 20'sd32767);
endmodule

// bit 9 of the constant inverted in 'value > 32767'
module tail_high_constant (
  input  wire signed [19:0] value,
  output wire               same
);
  assign same = (value > 20'sd32767) == (value > 20'sd32255);
endmodule

// FARROW RESULT LIMIT (pimc_branch_farrow)
// bit 0 of the constant inverted in '(next >>> 1) < -32768', compared on the limited result
module farrow_limit_constant (
  input  wire signed [22:0] next,
  output wire               same
);
  wire signed [22:0] half = next >>> 1;
  wire signed [15:0] result = (half > 23'sd32767) ? 16'sd32767 : (half < -23'sd32768) ? -16'sd32768 : 16'(half);
  wire signed [15:0] mutated = (half > 23'sd32767) ? 16'sd32767 : (half < -23'sd32767) ? -16'sd32768 : 16'(half);
  assign same = result == mutated;
endmodule

// OUTPUT POWER AVERAGE (pimc_branch_source, power_z)
// From any power_z below 2^31 and any square of a 16-bit complex output, the average stays below
// 2^31, so bit 31 of its update is never set.
module power_average_bit31 (
  input  wire [31:0]        current,
  input  wire signed [15:0] output_i,
  input  wire signed [15:0] output_q,
  output wire               holds
);
  wire [35:0] square = 36'(output_i * output_i) + 36'(output_q * output_q);
  wire [31:0] sample = square[31:0];
  wire [31:0] average = current + ~32'(current[31:4]) + 32'(sample[31:4]) + 32'(sample[3:0] >= current[3:0]);
  assign holds = current[31] || (square <= 36'h080000000 && square[35:32] == 4'd0 && !average[31]);
endmodule

`default_nettype wire
