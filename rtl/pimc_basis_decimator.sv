// Decimate-by-3 filter of one transmit path with its sample store and multiply-accumulate unit.
`default_nettype none

module pimc_basis_decimator
  import pimc_top_pkg::*;
(
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,        // mixed word of this path
  input  wire [1:0]  position,     // word position in its group of three
  input  wire [2:0]  count,        // outputs since the count started, saturating at 7
  input  wire [31:0] word,
  output logic       done,         // result holds an output
  output wire [31:0] result
);

  // SAMPLE STORE
  // One shift register per word position. The middle one keeps a spare word because its next
  // write can come while a job still reads it.
  logic [31:0] first_store [4];
  logic [31:0] middle_store [9];
  logic [31:0] last_store [8];
  wire         first_clk;
  wire         middle_clk;
  wire         last_clk;

  pimc_icg u_first_icg (
    .clk     (clk),
    .enable  (write && position == 2'd0),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  pimc_icg u_middle_icg (
    .clk     (clk),
    .enable  (write && position == 2'd1),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  pimc_icg u_last_icg (
    .clk     (clk),
    .enable  (write && position == 2'd2),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge first_clk) begin
    first_store[0] <= word;
    for (int i = 1; i < 4; i++) begin
      first_store[i] <= first_store[i - 1];
    end
  end

  always_ff @(posedge middle_clk) begin
    middle_store[0] <= word;
    for (int i = 1; i < 9; i++) begin
      middle_store[i] <= middle_store[i - 1];
    end
  end

  always_ff @(posedge last_clk) begin
    last_store[0] <= word;
    for (int i = 1; i < 8; i++) begin
      last_store[i] <= last_store[i - 1];
    end
  end

  // JOB CONTROL
  logic       job_active;
  logic [4:0] job_step;
  logic [2:0] job_count;
  logic       job_shifted;  // a middle word arrived during the job

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_step <= '0;
      job_count <= '0;
      job_shifted <= 1'b0;
    end else if (write && position == 2'd2) begin
      job_active <= 1'b1;
      job_step <= '0;
      job_count <= count;
      job_shifted <= 1'b0;
    end else begin
      if (job_active) begin
        job_step <= job_step + 5'd1;
      end
      if (job_active && job_step == 5'd17) begin
        job_active <= 1'b0;
      end
      if (write && position == 2'd1) begin
        job_shifted <= 1'b1;
      end
    end
  end

  // READ AND PRE-ADD
  // Steps 0 and 1 take the centre tap's I and Q, steps 2j + 2 and 2j + 3 the I and Q of pair j.
  logic        centre_step;
  logic        quadrature;
  logic [2:0]  pair;
  logic [3:0]  middle_index;
  logic [31:0] first_word;
  logic [31:0] last_word;
  logic [31:0] middle_word;
  logic        first_valid;
  logic        last_valid;
  logic        middle_valid;
  logic signed [15:0] first_part;
  logic signed [15:0] last_part;
  logic signed [15:0] middle_part;
  logic signed [16:0] sum;
  logic signed [12:0] tap;

  assign centre_step = job_step < 5'd2;
  assign quadrature = job_step[0];
  assign pair = 3'(job_step - 5'd2 >> 1);
  assign middle_index = 4'd7 - {1'b0, pair} + {3'd0, job_shifted};

  assign first_word = first_store[3];
  assign last_word = last_store[pair];
  assign middle_word = middle_store[middle_index];

  assign first_valid = job_count >= 3'd3;
  assign last_valid = pair <= job_count;
  assign middle_valid = {1'b0, job_count} + {1'b0, pair} >= 4'd7;

  assign first_part = !first_valid ? '0 : quadrature ? first_word[15:0] : first_word[31:16];
  assign last_part = !last_valid ? '0 : quadrature ? last_word[15:0] : last_word[31:16];
  assign middle_part = !middle_valid ? '0 : quadrature ? middle_word[15:0] : middle_word[31:16];

  assign sum = centre_step ? 17'(first_part) : 17'(last_part) + 17'(middle_part);
  assign tap = centre_step ? TAP_CENTRE : TAP_PAIR[pair];

  logic               add_valid;
  logic               add_first;
  logic               add_last;
  logic               add_quadrature;
  logic signed [16:0] add_sum;
  logic signed [12:0] add_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_last <= 1'b0;
    end else begin
      add_valid <= job_active;
      add_last <= job_active && job_step == 5'd17;
    end
  end

  always_ff @(posedge clk) begin
    add_first <= centre_step;
    add_quadrature <= quadrature;
    add_sum <= sum;
    add_tap <= tap;
  end

  // MULTIPLY, TWO STAGES ON THE TAP'S HALVES
  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic               multiply_quadrature;
  logic signed [22:0] product_high;
  logic signed [24:0] product_low;
  logic signed [22:0] partial_high;
  logic signed [24:0] partial_low;

  assign partial_high = add_sum * $signed(add_tap[12:7]);
  assign partial_low = add_sum * $signed({1'b0, add_tap[6:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_last <= 1'b0;
    end else begin
      multiply_valid <= add_valid;
      multiply_last <= add_valid && add_last;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first <= add_first;
    multiply_quadrature <= add_quadrature;
    product_high <= partial_high;
    product_low <= partial_low;
  end

  // ACCUMULATE
  localparam logic signed [31:0] ROUNDING = 32'sd1 <<< (DECIMATOR_SHIFT - 1);

  logic signed [31:0] product;
  logic signed [31:0] accumulator_i;
  logic signed [31:0] accumulator_q;
  logic signed [31:0] accumulator_base;
  logic signed [31:0] accumulator_next;

  assign product = (32'(product_high) <<< 7) + 32'(product_low);
  assign accumulator_base = multiply_first ? ROUNDING : multiply_quadrature ? accumulator_q : accumulator_i;
  assign accumulator_next = accumulator_base + product;

  always_ff @(posedge clk) begin
    if (multiply_valid && !multiply_quadrature) begin
      accumulator_i <= accumulator_next;
    end
    if (multiply_valid && multiply_quadrature) begin
      accumulator_q <= accumulator_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= multiply_valid && multiply_last;
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    logic signed [18:0] scaled;
    scaled = 19'(value >>> DECIMATOR_SHIFT);
    if (scaled > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  assign result = {saturate(accumulator_i), saturate(accumulator_q)};

endmodule

`default_nettype wire
