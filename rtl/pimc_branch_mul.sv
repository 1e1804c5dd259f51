// Two-stage multiplier front end: radix-4 Booth rows reduced to a registered sum and carry.
`default_nettype none

module pimc_branch_mul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit B_SIGNED = 1'b1,
  parameter int WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  wire                        clk,
  input  wire signed [A_WIDTH-1:0]   a,
  input  wire        [B_WIDTH-1:0]   b,
  input  wire                        negate,
  output logic [WIDTH-1:0]           sum,     // product = sum + carry, modulo 2^WIDTH
  output logic [WIDTH-1:0]           carry
);

  localparam int DIGITS = (B_SIGNED ? B_WIDTH + 1 : B_WIDTH + 2) / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int LEVELS = 7;

  logic [2*DIGITS-1:0] b_extended;
  logic [2*DIGITS:0] multiplier;
  logic [WIDTH-1:0] row [ROWS];

  if (B_SIGNED) begin : g_signed
    assign b_extended = (2 * DIGITS)'($signed(b));
  end else begin : g_unsigned
    assign b_extended = (2 * DIGITS)'(b);
  end

  assign multiplier = {b_extended, 1'b0};

  // BOOTH ROWS
  // The sign extension of every row is folded into one constant row.
  always_comb begin
    logic [WIDTH-1:0] constant_row;
    logic [WIDTH-1:0] negate_row;
    constant_row = '0;
    negate_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] digit;
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] selected;
      logic negative;
      // Inverting all three bits of a digit negates it.
      digit = negate ? ~multiplier[2*i +: 3] : multiplier[2*i +: 3];
      negative = digit[2] && !(digit[1] && digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[A_WIDTH-1], a};
        3'b011, 3'b100: magnitude = {a, 1'b0};
        default: magnitude = '0;
      endcase
      selected = negative ? ~magnitude : magnitude;
      row[i] = WIDTH'({~selected[A_WIDTH], selected}) << (2 * i);
      negate_row[2*i] = negative;
      constant_row = constant_row - (WIDTH'(1) << (A_WIDTH + 1 + 2 * i));
    end
    row[DIGITS] = negate_row;
    row[DIGITS+1] = constant_row;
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
