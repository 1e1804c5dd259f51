// Sine of a 12-bit phase by a corrected parabola, five register stages.
`default_nettype none

module pimc_basis_sine (
  input  wire               clk,
  input  wire        [11:0] theta,
  output logic signed [15:0] sine
);

  // DISTANCE FROM THE QUARTER TURN
  // With a = |t| and d = a - 1024, the parabola is 4a(1 - a) = (2^20 - d^2) >> 7. |d| is
  // taken from the bits of theta, 1024 - u in the quadrants where a rises and u where it falls.
  logic [10:0] distance;
  logic        negative_a;

  always_ff @(posedge clk) begin
    distance <= theta[10] ? {1'b0, theta[9:0]} : 11'(11'd1024 - {1'b0, theta[9:0]});
    negative_a <= theta[11];
  end

  // PARABOLA 4a(1 - a)
  logic [19:0] distance_square;
  logic [20:0] product;
  logic [13:0] parabola_y;
  logic        negative_y;

  assign distance_square = distance[9:0] * distance[9:0];
  assign product = distance[10] ? 21'd0 : 21'(21'd1048576 - {1'b0, distance_square});

  always_ff @(posedge clk) begin
    parabola_y <= 14'(product >> 7);
    negative_y <= negative_a;
  end

  // SQUARE OF THE PARABOLA
  // The parabola reaches 8192 only at a quarter turn, where the square is known, so the
  // squarer takes 13 bits.
  logic [25:0] square_full;
  logic [13:0] square;
  logic [13:0] parabola_z;
  logic [13:0] square_z;
  logic        negative_z;

  assign square_full = parabola_y[12:0] * parabola_y[12:0];
  assign square = parabola_y[13] ? 14'd8192 : 14'(square_full >> 13);

  always_ff @(posedge clk) begin
    parabola_z <= parabola_y;
    square_z <= square;
    negative_z <= negative_y;
  end

  // CORRECTION BY 57/256
  logic [13:0] difference;
  logic [19:0] difference_wide;
  logic [13:0] parabola_c;
  logic [13:0] correction;
  logic        negative_c;

  assign difference = parabola_z - square_z;
  assign difference_wide = {6'd0, difference};

  always_ff @(posedge clk) begin
    parabola_c <= parabola_z;
    correction <= 14'(((difference_wide << 6) - (difference_wide << 3) + difference_wide) >> 8);
    negative_c <= negative_z;
  end

  // LIMIT AND SIGN
  // Only the quarter turn, where the parabola is 8192 and the correction zero, reaches the
  // limit. Elsewhere the sign is applied by the order of the subtraction.
  logic [13:0] minuend;
  logic [13:0] subtrahend;
  logic [13:0] signed_value;

  assign minuend = negative_c ? correction : parabola_c;
  assign subtrahend = negative_c ? parabola_c : correction;
  assign signed_value = minuend - subtrahend;

  always_ff @(posedge clk) begin
    if (parabola_c[13]) begin
      sine <= negative_c ? -16'sd32767 : 16'sd32767;
    end else begin
      sine <= {signed_value, 2'd0};
    end
  end

endmodule

`default_nettype wire
