// Two-stage front end of a sum of two 18 x 18-bit products and an addend, left as a registered sum and carry.
`default_nettype none

module pimc_branch_dot #(
  parameter int WIDTH = 38
) (
  input  wire                     clk,
  input  wire  signed [17:0]      a [2],
  input  wire  signed [17:0]      b [2],
  input  wire  [1:0]              negate,
  input  wire  [WIDTH-1:0]        addend,
  output logic [WIDTH-1:0]        sum,     // a[0] b[0] + a[1] b[1] + addend = sum + carry, modulo 2^WIDTH
  output logic [WIDTH-1:0]        carry
);

  localparam int DIGITS = 9;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int LEVELS = 7;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (WIDTH'(2) << (19 + 2 * i));
    end
    return value;
  endfunction

  // BOOTH ROWS
  // The sign extension of both products is folded into one constant row. The negation bit of a
  // digit sits in the next row of its product, below that row's own bits, and the two bits of the
  // last digits enter the constant row as a half-adder pair. This keeps the tree at 20 rows.
  logic [WIDTH-1:0] row [ROWS];

  always_comb begin
    logic [DIGITS-1:0] negative [2];
    for (int p = 0; p < 2; p++) begin
      logic [2*DIGITS:0] multiplier;
      multiplier = {b[p], 1'b0};
      for (int i = 0; i < DIGITS; i++) begin
        logic [2:0] digit;
        logic [18:0] magnitude;
        logic [18:0] selected;
        digit = negate[p] ? ~multiplier[2*i +: 3] : multiplier[2*i +: 3];
        negative[p][i] = digit[2] && !(digit[1] && digit[0]);
        case (digit)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[p][17], a[p]};
          3'b011, 3'b100: magnitude = {a[p], 1'b0};
          default: magnitude = '0;
        endcase
        selected = negative[p][i] ? ~magnitude : magnitude;
        row[p*DIGITS+i] = WIDTH'({~selected[18], selected}) << (2 * i);
        if (i > 0) begin
          row[p*DIGITS+i][2*i-2] = negative[p][i-1];
        end
      end
    end
    row[2*DIGITS] = sign_constant();
    row[2*DIGITS][2*DIGITS-2] = negative[0][DIGITS-1] ^ negative[1][DIGITS-1];
    row[2*DIGITS][2*DIGITS-1] = negative[0][DIGITS-1] && negative[1][DIGITS-1];
    row[2*DIGITS+1] = addend;
  end

  // CARRY-SAVE TREE
  function automatic int after(input int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  logic [WIDTH-1:0] level [LEVELS+1][ROWS];

  always_comb begin
    int count;
    level = '{default: '{default: '0}};
    level[0] = row;
    count = ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < count) begin
          level[l+1][2*g] = level[l][3*g] ^ level[l][3*g+1] ^ level[l][3*g+2];
          level[l+1][2*g+1] = ((level[l][3*g] & level[l][3*g+1]) | (level[l][3*g] & level[l][3*g+2]) | (level[l][3*g+1] & level[l][3*g+2])) << 1;
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        if (r >= (count / 3) * 3 && r < count) begin
          level[l+1][(count / 3) * 2 + r - (count / 3) * 3] = level[l][r];
        end
      end
      count = after(count);
    end
  end

  always_ff @(posedge clk) begin
    sum <= level[LEVELS][0];
    carry <= level[LEVELS][1];
  end

endmodule

`default_nettype wire
