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
  // write can come while a job still reads it. The last one turns as a ring during a job, so the
  // pairs read its entry 0.
  logic [31:0] first_store [4];
  logic [31:0] middle_store [9];
  logic [31:0] last_store [8];
  logic        write_first;
  logic        write_middle;
  logic        write_last;
  logic        turn;
  wire         first_clk;
  wire         middle_clk;
  wire         last_clk;

  assign write_first = write && position == 2'd0;
  assign write_middle = write && position == 2'd1;
  assign write_last = write && position == 2'd2;

  pimc_icg u_first_icg (
    .clk     (clk),
    .enable  (write_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  pimc_icg u_middle_icg (
    .clk     (clk),
    .enable  (write_middle),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  pimc_icg u_last_icg (
    .clk     (clk),
    .enable  (write_last || turn),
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
    last_store[0] <= turn ? last_store[7] : word;
    for (int i = 1; i < 8; i++) begin
      last_store[i] <= last_store[i - 1];
    end
  end

  // JOB CONTROL
  // Steps 0 and 1 take the centre tap's I and Q, steps 2k + 2 and 2k + 3 the I and Q of pair
  // 7 - k. The ring turns once before the pairs and after each of them but the last, so it is
  // back in place at step 16, before the next completing word can come.
  logic       job_active;
  logic [4:0] job_step;
  logic [2:0] job_count;
  logic       centre_step;
  logic       quadrature;
  logic [2:0] pair_step;      // k
  logic [3:0] middle_index;   // k, one more once a middle word came during the job

  logic       advance;        // the next step starts a new pair

  assign turn = job_active && job_step[0] && job_step <= 5'd15;
  assign advance = job_active && job_step[0] && job_step >= 5'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_step <= '0;
      job_count <= '0;
      centre_step <= 1'b0;
      quadrature <= 1'b0;
      pair_step <= '0;
      middle_index <= '0;
    end else if (write_last) begin
      job_active <= 1'b1;
      job_step <= '0;
      job_count <= count;
      centre_step <= 1'b1;
      quadrature <= 1'b0;
      pair_step <= '0;
      middle_index <= '0;
    end else begin
      if (job_active) begin
        job_step <= job_step + 5'd1;
        quadrature <= !quadrature;
      end
      if (job_active && job_step == 5'd17) begin
        job_active <= 1'b0;
      end
      if (job_active && job_step == 5'd1) begin
        centre_step <= 1'b0;
      end
      if (advance) begin
        pair_step <= pair_step + 3'd1;
      end
      middle_index <= middle_index + 4'(advance) + 4'(write_middle);
    end
  end

  // OPERANDS, READ ONE CYCLE AHEAD
  // A middle write shifts the store and moves the index with it, so the entry read a cycle
  // early holds the same word. Index 0 is only read before any middle write of the job.
  logic [31:0] middle_word;
  logic        next_quadrature;
  logic [2:0]  next_pair_step;
  logic [2:0]  next_count;
  logic [15:0] middle_part;
  logic        first_valid;
  logic        last_valid;

  assign middle_word = middle_store[middle_index + 4'(advance)];
  assign next_quadrature = !write_last && (job_active ? !quadrature : quadrature);
  assign next_pair_step = write_last ? 3'd0 : pair_step + 3'(advance);
  assign next_count = write_last ? count : job_count;

  always_ff @(posedge clk) begin
    if (next_pair_step > next_count) begin
      middle_part <= '0;
    end else begin
      middle_part <= next_quadrature ? middle_word[15:0] : middle_word[31:16];
    end
    first_valid <= next_count >= 3'd3;
    last_valid <= 3'd7 - next_pair_step <= next_count;
  end

  // PRE-ADD
  logic [31:0] first_word;
  logic [31:0] last_word;
  logic signed [15:0] first_part;
  logic signed [15:0] last_part;
  logic signed [16:0] sum;
  logic signed [12:0] tap;

  assign first_word = first_store[3];
  assign last_word = last_store[0];

  assign first_part = !first_valid ? '0 : quadrature ? first_word[15:0] : first_word[31:16];
  assign last_part = !last_valid ? '0 : quadrature ? last_word[15:0] : last_word[31:16];

  assign sum = centre_step ? 17'(first_part) : 17'(last_part) + 17'($signed(middle_part));
  assign tap = centre_step ? TAP_CENTRE : TAP_PAIR[3'd7 - pair_step];

  logic               add_valid;
  logic               add_first;
  logic               add_last;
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
    add_sum <= sum;
    add_tap <= tap;
  end

  // MULTIPLY, TWO STAGES ON THE TAP'S HALVES
  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic signed [22:0] product_high;
  logic signed [24:0] product_low;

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
    product_high <= add_sum * $signed(add_tap[12:7]);
    product_low <= add_sum * $signed({1'b0, add_tap[6:0]});
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [29:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
      product_last <= multiply_valid && multiply_last;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= multiply_first;
    product <= (30'(product_high) <<< 7) + 30'(product_low);
  end

  // ACCUMULATE
  // I and Q alternate, so two registers in a row hold the newest sum and the one before it.
  localparam logic signed [31:0] ROUNDING = 32'sd1 <<< (DECIMATOR_SHIFT - 1);

  logic signed [31:0] accumulator_new;
  logic signed [31:0] accumulator_old;
  logic signed [31:0] accumulator_next;

  assign accumulator_next = (product_first ? ROUNDING : accumulator_old) + 32'(product);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator_new <= accumulator_next;
      accumulator_old <= accumulator_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_valid && product_last;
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

  assign result = {saturate(accumulator_old), saturate(accumulator_new)};

endmodule

`default_nettype wire
