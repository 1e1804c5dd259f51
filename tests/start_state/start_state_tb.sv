// Partition bench from an arbitrary start state against the model's vectors.
`timescale 1ns/1ps

module start_state_tb;

  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 7.2338;

  logic clk;
  logic rst_n;
  logic [31:0] basis_data;
  logic basis_valid;
  logic [1:0] basis_path;
  logic [31:0] rx_data;
  logic rx_valid;
  logic [31:0] res_data;
  logic res_valid;
  logic [63:0] cfg_param;
  logic cfg_load;
  logic [4:0] rb_sel;
  logic [31:0] rb_data;
  logic [3:0] scan_out;
  logic scan_en;
  logic test_mode;

  logic [159:0] stimulus [MAX_CYCLES];
  logic [127:0] expected [MAX_CYCLES];

  pimc_branch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .cfg_param   (cfg_param),
    .cfg_load    (cfg_load),
    .rb_sel      (rb_sel),
    .rb_data     (rb_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic apply(input logic [159:0] line);
    basis_data = line[159:128];
    rx_data = line[127:96];
    cfg_param = line[95:32];
    basis_valid = line[1];
    basis_path = line[3:2];
    rx_valid = line[4];
    cfg_load = line[5];
    rb_sel = line[10:6];
  endtask

  string case_dir;
  int errors;
  int residuals;
  int cycles;
  int first_error;
  logic [31:0] digest;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/start_state";
    end

    // The bench's own arrays start random as well, so the end of the case must be marked.
    for (int index = 0; index < MAX_CYCLES; index++) begin
      stimulus[index] = '0;
      expected[index] = '0;
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/expected.hex"}, expected);
    errors = 0;
    residuals = 0;
    cycles = 0;
    first_error = -1;
    digest = 32'hFFFFFFFF;
    apply('0);

    // Driven from variables, so that the simulator cannot fold the scan muxes and merge flops that
    // differ only in their scan input.
    scan_en = 1'b0;
    test_mode = 1'b0;

    // Release first, so that the assertion below is an edge on every asynchronous reset.
    rst_n = 1'b1;
    #1 $display("START res_valid %b res_data %h rb_data %h", res_valid, res_data, rb_data);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Cycle 0 is the first cycle after the reset synchronizer has released.
    while (cycles < MAX_CYCLES && stimulus[cycles][0] === 1'b1) begin
      #0.5;
      apply(stimulus[cycles]);
      if (res_valid !== expected[cycles][0] || res_data !== expected[cycles][127:96]) begin
        errors++;
        if (first_error < 0) first_error = cycles;
        if (errors <= 5) begin
          $display("cycle %0d: res_valid %b res_data %h, expected %b %h", cycles, res_valid, res_data,
                   expected[cycles][0], expected[cycles][127:96]);
        end
      end
      if (expected[cycles][1] && rb_data !== expected[cycles][95:64] && rb_data !== expected[cycles][63:32]) begin
        errors++;
        if (first_error < 0) first_error = cycles;
        if (errors <= 5) begin
          $display("cycle %0d: rb_data %h, expected %h or %h", cycles, rb_data, expected[cycles][95:64],
                   expected[cycles][63:32]);
        end
      end

      // Digest of the residual stream, compared across start states by the script.
      if (res_valid === 1'b1) begin
        digest = {digest[30:0], digest[31]} ^ res_data ^ cycles;
      end
      residuals += int'(res_valid === 1'b1);
      cycles++;
      @(posedge clk);
    end

    $display("%0d cycles, %0d residuals, %0d mismatches", cycles, residuals, errors);
    if (errors > 0) begin
      $display("first mismatch in cycle %0d", first_error);
    end
    $display("RESIDUAL DIGEST %h", digest);
    if (errors == 0 && cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
