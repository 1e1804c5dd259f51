// Carry-propagate adder of a registered sum and carry pair.
`default_nettype none

module pimc_branch_add #(
  parameter int WIDTH = 38
) (
  input  wire  [WIDTH-1:0]  sum,
  input  wire  [WIDTH-1:0]  carry,
  output logic [WIDTH-1:0]  total
);

  assign total = sum + carry;

endmodule

`default_nettype wire
