// Transmit basis generator: third-order term, NCO mixer, decimators and the basis bus.
`default_nettype none

module pimc_basis (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [31:0] tx_data,
  input  wire        tx_valid,
  input  wire [1:0]  tx_path,
  input  wire        basis_en,
  input  wire [95:0] nco_fcw,      // path p in bits 24p+23 to 24p
  output logic [31:0] basis_data,
  output logic        basis_valid,
  output logic [1:0]  basis_path
);

  // TRANSMIT INPUT REGISTER
  logic        input_valid;
  logic [1:0]  input_path;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_path <= tx_path;
    input_data <= tx_data;
  end

  // PHASES AND WORD COUNTS
  // A path's next word is at least 6 cycles behind, so the phase is written back one cycle late.
  logic [23:0] phase [4];
  logic [1:0]  position [4];
  logic [2:0]  count [4];
  logic        accept;
  logic [23:0] word_phase;
  logic [1:0]  word_position;
  logic [2:0]  word_count;
  logic [23:0] update_phase;
  logic [23:0] update_step;

  assign accept = input_valid && basis_en;
  assign word_phase = phase[input_path];
  assign word_position = position[input_path];
  assign word_count = count[input_path];

  always_ff @(posedge clk) begin
    update_phase <= word_phase;
    update_step <= nco_fcw[24 * input_path +: 24];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        position[p] <= '0;
        count[p] <= '0;
      end
    end else if (!basis_en) begin
      for (int p = 0; p < 4; p++) begin
        position[p] <= '0;
        count[p] <= '0;
      end
    end else if (input_valid) begin
      position[input_path] <= word_position == 2'd2 ? 2'd0 : word_position + 2'd1;
      if (word_position == 2'd2 && word_count != 3'd7) begin
        count[input_path] <= word_count + 3'd1;
      end
    end
  end

  // SINE AND COSINE
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  pimc_basis_sine u_cosine (
    .clk   (clk),
    .theta (word_phase[23:12] + 12'd1024),
    .sine  (cosine)
  );

  pimc_basis_sine u_sine (
    .clk   (clk),
    .theta (word_phase[23:12]),
    .sine  (sine)
  );

  // WORD PIPELINE CONTROL
  // Stages 2 to 8 carry the word's path, position and count next to the data.
  logic       stage_valid [2:8];
  logic [1:0] stage_path [2:8];
  logic [1:0] stage_position [2:8];
  logic [2:0] stage_count [2:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s <= 8; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= accept;
      for (int s = 3; s <= 8; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_path[2] <= input_path;
    stage_position[2] <= word_position;
    stage_count[2] <= word_count;
    for (int s = 3; s <= 8; s++) begin
      stage_path[s] <= stage_path[s - 1];
      stage_position[s] <= stage_position[s - 1];
      stage_count[s] <= stage_count[s - 1];
    end
  end

  // PHASE WRITE-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        phase[p] <= '0;
      end
    end else if (!basis_en) begin
      for (int p = 0; p < 4; p++) begin
        phase[p] <= '0;
      end
    end else if (stage_valid[2]) begin
      phase[stage_path[2]] <= update_phase + update_step;
    end
  end

  // POWER I*I + Q*Q
  // The word is taken over once more first, since the input register sits at the pins. Each
  // square is formed from its byte halves, x^2 = h^2 2^16 + 2hl 2^8 + l^2.
  logic signed [15:0] word_i2;
  logic signed [15:0] word_q2;

  always_ff @(posedge clk) begin
    word_i2 <= input_data[31:16];
    word_q2 <= input_data[15:0];
  end

  logic signed [15:0] word_i3;
  logic signed [15:0] word_q3;
  logic        [14:0] square_i_high;
  logic signed [16:0] square_i_cross;
  logic        [15:0] square_i_low;
  logic        [14:0] square_q_high;
  logic signed [16:0] square_q_cross;
  logic        [15:0] square_q_low;

  always_ff @(posedge clk) begin
    word_i3 <= word_i2;
    word_q3 <= word_q2;
    square_i_high <= 15'($signed(word_i2[15:8]) * $signed(word_i2[15:8]));
    square_i_cross <= $signed(word_i2[15:8]) * $signed({1'b0, word_i2[7:0]});
    square_i_low <= word_i2[7:0] * word_i2[7:0];
    square_q_high <= 15'($signed(word_q2[15:8]) * $signed(word_q2[15:8]));
    square_q_cross <= $signed(word_q2[15:8]) * $signed({1'b0, word_q2[7:0]});
    square_q_low <= word_q2[7:0] * word_q2[7:0];
  end

  logic [31:0] power_full;
  logic signed [15:0] word_i4;
  logic signed [15:0] word_q4;
  logic        [16:0] power;

  assign power_full = ({17'd0, square_i_high} << 16) + ({17'd0, square_q_high} << 16)
                    + (32'($signed(square_i_cross)) << 9) + (32'($signed(square_q_cross)) << 9)
                    + {16'd0, square_i_low} + {16'd0, square_q_low};

  always_ff @(posedge clk) begin
    word_i4 <= word_i3;
    word_q4 <= word_q3;
    power <= 17'(power_full >> 15);
  end

  // THIRD-ORDER TERM m*x
  // The sum (high << 8) + low is only kept from 2^15 up, and the bits below pass on a single
  // carry. That carry is formed here from the products' low bits, which settle early, and only
  // the upper bits and the carry are registered.
  logic signed [25:0] cube_i_high_next;
  logic signed [24:0] cube_i_low_next;
  logic        [7:0]  cube_i_round_next;
  logic signed [25:0] cube_q_high_next;
  logic signed [24:0] cube_q_low_next;
  logic        [7:0]  cube_q_round_next;

  assign cube_i_high_next = word_i4 * $signed({1'b0, power[16:8]});
  assign cube_i_low_next = word_i4 * $signed({1'b0, power[7:0]});
  assign cube_i_round_next = {1'b0, cube_i_high_next[6:0]} + {1'b0, cube_i_low_next[14:8]};
  assign cube_q_high_next = word_q4 * $signed({1'b0, power[16:8]});
  assign cube_q_low_next = word_q4 * $signed({1'b0, power[7:0]});
  assign cube_q_round_next = {1'b0, cube_q_high_next[6:0]} + {1'b0, cube_q_low_next[14:8]};

  logic signed [18:0] cube_i_high;   // high product over 2^7
  logic signed [9:0]  cube_i_low;    // low product over 2^15
  logic               cube_i_carry;
  logic signed [18:0] cube_q_high;
  logic signed [9:0]  cube_q_low;
  logic               cube_q_carry;

  always_ff @(posedge clk) begin
    cube_i_high <= cube_i_high_next[25:7];
    cube_i_low <= cube_i_low_next[24:15];
    cube_i_carry <= cube_i_round_next[7];
    cube_q_high <= cube_q_high_next[25:7];
    cube_q_low <= cube_q_low_next[24:15];
    cube_q_carry <= cube_q_round_next[7];
  end

  // SCALED SUM AND SATURATION
  // The scaled sum high + low + carry is a carry-select add. Bits 4 to 0 are added alone, bits 9
  // to 5 for both carries in, and the upper ten bits are the high part's own, one more or one
  // less, by the carry out of bit 9 and the low part's sign. Synthesis maps for area and turns a
  // plain add of this width into a ripple chain, which the placed stage cannot afford.
  function automatic logic [12:0] upper_half(input logic [9:0] top,
                                             input logic [4:0] high,
                                             input logic [4:0] low,
                                             input logic low_sign,
                                             input logic carry);
    logic [5:0] middle;
    logic [9:0] sum_top;

    middle = {1'b0, high} + {1'b0, low} + 6'(carry);
    case ({middle[5], low_sign})
      2'b10: sum_top = top + 10'd1;
      2'b01: sum_top = top - 10'd1;
      default: sum_top = top;
    endcase
    return {sum_top[9:5] != {5{sum_top[5]}}, sum_top[9], sum_top[5:0], middle[4:0]};
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [18:0] high,
                                                  input logic signed [9:0] low,
                                                  input logic carry);
    logic [5:0]  bottom;
    logic [9:0]  top;
    logic [12:0] upper_clear;
    logic [12:0] upper_carry;
    logic [12:0] upper;         // overflow, sign, sum bits 15 to 5

    bottom = {1'b0, high[4:0]} + {1'b0, low[4:0]} + 6'(carry);
    top = {high[18], high[18:10]};
    upper_clear = upper_half(top, high[9:5], low[9:5], low[9], 1'b0);
    upper_carry = upper_half(top, high[9:5], low[9:5], low[9], 1'b1);
    upper = bottom[5] ? upper_carry : upper_clear;

    if (upper[12] && !upper[11]) begin
      return 16'sh7FFF;
    end
    if (upper[12]) begin
      return 16'sh8000;
    end
    return {upper[10:0], bottom[4:0]};
  endfunction

  logic signed [15:0] cube_i;
  logic signed [15:0] cube_q;

  always_ff @(posedge clk) begin
    cube_i <= saturate(cube_i_high, cube_i_low, cube_i_carry);
    cube_q <= saturate(cube_q_high, cube_q_low, cube_q_carry);
  end

  // MIXER, PRODUCTS ON THE OSCILLATOR'S HALVES
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [23:0] mix_ic_high;
  logic signed [24:0] mix_ic_low;
  logic signed [23:0] mix_qs_high;
  logic signed [24:0] mix_qs_low;
  logic signed [23:0] mix_is_high;
  logic signed [24:0] mix_is_low;
  logic signed [23:0] mix_qc_high;
  logic signed [24:0] mix_qc_low;

  assign cosine_low = $signed({1'b0, cosine[7:0]});
  assign sine_low = $signed({1'b0, sine[7:0]});

  always_ff @(posedge clk) begin
    mix_ic_high <= cube_i * $signed(cosine[15:8]);
    mix_ic_low <= cube_i * cosine_low;
    mix_qs_high <= cube_q * $signed(sine[15:8]);
    mix_qs_low <= cube_q * sine_low;
    mix_is_high <= cube_i * $signed(sine[15:8]);
    mix_is_low <= cube_i * sine_low;
    mix_qc_high <= cube_q * $signed(cosine[15:8]);
    mix_qc_low <= cube_q * cosine_low;
  end

  // MIXER SUM
  // The sum is registered before the limit, which sits in front of the sample stores.
  function automatic logic [15:0] limit(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [33:0] mix_i_full;
  logic signed [33:0] mix_q_full;
  logic signed [18:0] mix_i;
  logic signed [18:0] mix_q;
  logic        [31:0] mixed;

  assign mix_i_full = (34'(mix_ic_high) <<< 8) - (34'(mix_qs_high) <<< 8) + 34'(mix_ic_low) - 34'(mix_qs_low);
  assign mix_q_full = (34'(mix_is_high) <<< 8) + (34'(mix_qc_high) <<< 8) + 34'(mix_is_low) + 34'(mix_qc_low);

  always_ff @(posedge clk) begin
    mix_i <= 19'(mix_i_full >>> 15);
    mix_q <= 19'(mix_q_full >>> 15);
  end

  assign mixed = {limit(mix_i), limit(mix_q)};

  // DECIMATORS
  logic [3:0]  done;
  logic [31:0] result [4];

  for (genvar p = 0; p < 4; p++) begin : g_path
    pimc_basis_decimator u_decimator (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .write    (stage_valid[8] && stage_path[8] == 2'(p)),
      .position (stage_position[8]),
      .count    (stage_count[8]),
      .word     (mixed),
      .done     (done[p]),
      .result   (result[p])
    );
  end

  // BASIS BUS
  // Outputs leave at a fixed offset from their completing word, so at most one path is done.
  logic [1:0] done_path;

  always_comb begin
    done_path = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (done[p]) begin
        done_path = 2'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
      basis_path <= '0;
    end else begin
      basis_valid <= |done;
      basis_path <= done_path;
    end
  end

  always_ff @(posedge clk) begin
    basis_data <= result[done_path];
  end

endmodule

`default_nettype wire
