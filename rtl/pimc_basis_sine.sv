// Sine of a 12-bit phase by a corrected parabola, four register stages.
`default_nettype none

module pimc_basis_sine (
  input  wire               clk,
  input  wire        [11:0] theta,
  output logic signed [15:0] sine
);

  // MAGNITUDE OF THE HALF TURN
  logic [11:0] magnitude_a;
  logic        negative_a;

  always_ff @(posedge clk) begin
    magnitude_a <= theta[11] ? 12'(-theta) : theta;
    negative_a <= theta[11];
  end

  // PARABOLA 4a(1 - a)
  logic [22:0] magnitude_square;
  logic [13:0] parabola;
  logic [13:0] parabola_y;
  logic        negative_y;

  assign magnitude_square = magnitude_a * magnitude_a;
  assign parabola = 14'(({magnitude_a, 11'd0} - magnitude_square) >> 7);

  always_ff @(posedge clk) begin
    parabola_y <= parabola;
    negative_y <= negative_a;
  end

  // SQUARE OF THE PARABOLA
  logic [27:0] square_full;
  logic [13:0] square;
  logic [13:0] parabola_z;
  logic [13:0] difference_z;
  logic        negative_z;

  assign square_full = parabola_y * parabola_y;
  assign square = 14'(square_full >> 13);

  always_ff @(posedge clk) begin
    parabola_z <= parabola_y;
    difference_z <= parabola_y - square;
    negative_z <= negative_y;
  end

  // CORRECTION BY 57/256 AND SIGN
  logic [19:0] difference_wide;
  logic [13:0] correction;
  logic [13:0] corrected;
  logic [15:0] magnitude;

  assign difference_wide = {6'd0, difference_z};
  assign correction = 14'(((difference_wide << 6) - (difference_wide << 3) + difference_wide) >> 8);
  assign corrected = parabola_z - correction;
  assign magnitude = corrected[13] ? 16'd32767 : {1'b0, corrected[12:0], 2'd0};

  always_ff @(posedge clk) begin
    sine <= negative_z ? -$signed(magnitude) : $signed(magnitude);
  end

endmodule

`default_nettype wire
