// Unit bench of the transmit basis generator against the reference model's vectors.
`timescale 1ns/1ps
`default_nettype none

module basis_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_OUTPUTS = 16384;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] tx_data = '0;
  logic        tx_valid = 1'b0;
  logic [1:0]  tx_path = '0;
  logic        basis_en = 1'b0;
  logic [95:0] nco_fcw;
  wire  [31:0] basis_data;
  wire         basis_valid;
  wire  [1:0]  basis_path;

  logic [39:0] stimulus [MAX_CYCLES];
  logic [55:0] expected [MAX_OUTPUTS];
  logic [23:0] fcw [4];

  pimc_basis dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_path     (tx_path),
    .basis_en    (basis_en),
    .nco_fcw     (nco_fcw),
    .basis_data  (basis_data),
    .basis_valid (basis_valid),
    .basis_path  (basis_path)
  );

  always #3.6169 clk = !clk;

  // STIMULUS
  // Cycle c runs from rising edge c to rising edge c + 1. Inputs change 1 ns after the edge.
  int cycle = -1;
  int errors = 0;
  int matched = 0;
  int next_expected = 0;
  bit finished = 1'b0;

  initial begin
    $readmemh("tests/cases/top/basis_fcw.hex", fcw);
    $readmemh("tests/cases/top/basis_stimulus.hex", stimulus);
    $readmemh("tests/cases/top/basis_expected.hex", expected);
    nco_fcw = {fcw[3], fcw[2], fcw[1], fcw[0]};
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    #1;
    forever begin
      cycle++;
      if (stimulus[cycle][39:36] == 4'hF) begin
        tx_valid = 1'b0;
        finished = 1'b1;
        break;
      end
      basis_en = stimulus[cycle][36];
      tx_valid = stimulus[cycle][34];
      tx_path = stimulus[cycle][33:32];
      tx_data = stimulus[cycle][31:0];
      @(posedge clk);
      #1;
    end
  end

  // CHECK
  always @(negedge clk) begin
    if (cycle >= 0 && basis_valid) begin
      if (expected[next_expected][55:36] != 20'(cycle)
          || expected[next_expected][33:32] != basis_path
          || expected[next_expected][31:0] != basis_data) begin
        if (errors < 10) begin
          $display("mismatch at cycle %0d: path %0d data %08x, expected cycle %0d path %0d data %08x",
                   cycle, basis_path, basis_data, expected[next_expected][55:36],
                   expected[next_expected][33:32], expected[next_expected][31:0]);
        end
        errors++;
      end else begin
        matched++;
      end
      next_expected++;
    end
    if (cycle >= 0 && !basis_valid && expected[next_expected][55:36] == 20'(cycle)) begin
      if (errors < 10) begin
        $display("missing output at cycle %0d", cycle);
      end
      errors++;
      next_expected++;
    end
  end

  // Two paths done in one cycle would collide on the bus.
  always @(negedge clk) begin
    if ($countones(dut.done) > 1) begin
      $display("collision at cycle %0d: done %b", cycle, dut.done);
      errors++;
    end
  end

  initial begin
    wait (finished);
    repeat (40) @(posedge clk);
    if (expected[next_expected][55:36] != 20'hFFFFF) begin
      $display("expected outputs never came");
      errors++;
    end
    $display("basis words matched %0d, errors %0d", matched, errors);
    if (errors == 0 && matched > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

`default_nettype wire
