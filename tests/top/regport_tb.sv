// Unit bench of the register port: front end, register file and both resets.
`timescale 1ns/1ps
`default_nettype none

module regport_tb;

  localparam real CLK_HALF = 3.6169;
  localparam real REG_HALF = 10.0;
  localparam int  RST_CYCLES = 2;        // minimum rst_n, clk cycles
  localparam int  REG_RST_CYCLES = 10;   // minimum reg_rst_n, reg_clk cycles

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire          main_rst_n;
  wire          request;
  wire          hold_write;
  wire  [11:0]  hold_address;
  wire  [31:0]  hold_data;
  wire          main_ack;
  wire  [31:0]  main_rdata;
  wire          basis_en;
  wire  [7:0]   adc_ctrl;
  wire  [95:0]  nco_fcw;
  wire  [255:0] cfg_param;
  wire  [3:0]   cfg_load;
  wire  [4:0]   rb_sel;
  logic [127:0] rb_data;

  pimc_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (main_rst_n)
  );

  pimc_reg_front u_front (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_data    (hold_data),
    .main_ack     (main_ack),
    .main_rdata   (main_rdata)
  );

  pimc_reg_file u_file (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (1'b0),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_data    (hold_data),
    .main_ack     (main_ack),
    .main_rdata   (main_rdata),
    .basis_en     (basis_en),
    .adc_ctrl     (adc_ctrl),
    .nco_fcw      (nco_fcw),
    .cfg_param    (cfg_param),
    .cfg_load     (cfg_load),
    .rb_sel       (rb_sel),
    .rb_data      (rb_data)
  );

  // PARTITION READBACK
  // Input register and output register, as in every partition.
  logic [4:0] partition_select;

  function automatic logic [31:0] readback_word(int branch, logic [4:0] select);
    return 32'hB0000000 | (32'(branch) << 24) | (32'(select) << 8) | 32'(~select);
  endfunction

  always_ff @(posedge clk) begin
    partition_select <= rb_sel;
    for (int b = 0; b < 4; b++) begin
      rb_data[32 * b +: 32] <= readback_word(b, partition_select);
    end
  end

  // CLOCKS
  initial begin
    #($urandom_range(0, 19000) * 1ps);
    forever #(REG_HALF * 1ns) reg_clk = !reg_clk;
  end

  always #(CLK_HALF * 1ns) clk = !clk;

  // CHECKS
  int   errors = 0;
  int   transfers = 0;
  int   clk_edge = 0;
  int   load_count [4] = '{0, 0, 0, 0};
  int   load_edge [4] = '{-100, -100, -100, -100};
  logic [31:0] load_fields [4];
  realtime rst_rise_time = 0;
  realtime rst_fall_time = 0;
  realtime ack_rise_time = 0;
  logic    main_ack_last = 1'b0;
  int      main_ack_edge = 0;
  logic    expect_load_ack = 1'b0;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
    errors++;
  endtask

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;

  // reg_ack may rise only when rst_n has been high for two reg_clk edges.
  // Checked from the first reset on, because the bench may start from a random state.
  bit started = 1'b0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (started && (!rst_n || $realtime - rst_rise_time < 2 * 2 * REG_HALF * 1ns)) begin
      fail($sformatf("reg_ack rose while the main domain was in reset (rst_n fell %0t, rose %0t)",
                     rst_fall_time, rst_rise_time));
    end
  end

  // Loads: the fields stay put until the acknowledge, which comes 20 cycles after the pulse.
  always @(posedge clk) begin
    clk_edge++;
    for (int b = 0; b < 4; b++) begin
      if (!main_rst_n) begin
        load_edge[b] = -100;
      end
      if (cfg_load[b]) begin
        load_count[b]++;
        load_edge[b] = clk_edge;
        load_fields[b] = cfg_param[64 * b +: 32];
      end
      if (main_rst_n && clk_edge - load_edge[b] <= 20 && cfg_param[64 * b +: 32] != load_fields[b]) begin
        fail($sformatf("cfg_param of branch %0d changed before the load was acknowledged", b));
      end
    end
    if (main_ack && !main_ack_last && expect_load_ack && main_rst_n) begin
      main_ack_edge = clk_edge;
    end
    main_ack_last = main_ack;
  end

  // REQUESTER
  // Drives the port 1 ns after each reg_clk edge and samples it at the edge.
  realtime reg_edge_time = 0;

  always @(posedge reg_clk) reg_edge_time = $realtime;

  task automatic reg_edge();
    @(posedge reg_clk);
    #1ns;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed);
    int timeout = 0;
    completed = 1'b0;
    if ($realtime - reg_edge_time != 1ns) begin
      reg_edge();
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (!reg_ack && reg_rst_n) begin
      reg_edge();
      timeout++;
      if (timeout > 400) begin
        fail($sformatf("no acknowledge for address %03x", address));
        break;
      end
    end
    if (reg_ack && reg_rst_n) begin
      read_data = reg_rdata;
      completed = 1'b1;
      transfers++;
    end
    reg_req = 1'b0;
    while (reg_ack && reg_rst_n) begin
      reg_edge();
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    bit          completed;
    transfer(1'b1, address, data, unused_data, completed);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit          completed;
    transfer(1'b0, address, '0, value, completed);
    if (value !== expected) begin
      fail($sformatf("read %03x gave %08x, expected %08x", address, value, expected));
    end
  endtask

  // RESETS
  task automatic main_reset();
    @(posedge clk);
    #1ns;
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
  endtask

  task automatic front_reset();
    reg_edge();
    reg_rst_n = 1'b0;
    repeat (REG_RST_CYCLES) reg_edge();
    reg_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic reset_values();
    check_read(12'h000, 32'h50494D43);
    check_read(12'h001, 32'h0);
    check_read(12'h002, 32'h0);
    for (int p = 0; p < 4; p++) begin
      check_read(12'h004 + 12'(p), 32'h0);
    end
    for (int b = 0; b < 4; b++) begin
      check_read(12'h010 + 12'(4 * b), 32'h0);
      check_read(12'h011 + 12'(4 * b), 32'h00044A23);
      check_read(12'h012 + 12'(4 * b), 32'h0);
      if (cfg_param[64 * b +: 64] !== {32'h00044A23, 32'h0}) begin
        fail($sformatf("cfg_param %0d after reset is %016x", b, cfg_param[64 * b +: 64]));
      end
    end
    check_read(12'h003, 32'h0);
    check_read(12'h01F, 32'h0);
    check_read(12'h180, 32'h0);
    check_read(12'hFFF, 32'h0);
  endtask

  task automatic write_read();
    logic [31:0] value;
    for (int round = 0; round < 8; round++) begin
      value = $urandom;
      write_reg(12'h001, value);
      check_read(12'h001, {31'd0, value[0]});
      if (basis_en !== value[0]) fail("basis_en does not follow CTRL");
      value = $urandom;
      write_reg(12'h002, value);
      check_read(12'h002, {24'd0, value[7:0]});
      if (adc_ctrl !== value[7:0]) fail("adc_ctrl does not follow ADC_CTRL");
      for (int p = 0; p < 4; p++) begin
        value = $urandom;
        write_reg(12'h004 + 12'(p), value);
        check_read(12'h004 + 12'(p), {8'd0, value[23:0]});
        if (nco_fcw[24 * p +: 24] !== value[23:0]) fail($sformatf("nco_fcw %0d is %06x, wrote %06x", p, nco_fcw[24 * p +: 24], value[23:0]));
      end
      for (int b = 0; b < 4; b++) begin
        value = $urandom;
        write_reg(12'h010 + 12'(4 * b), value);
        check_read(12'h010 + 12'(4 * b), value & 32'h07FF07FF);
        value = $urandom;
        write_reg(12'h011 + 12'(4 * b), value);
        check_read(12'h011 + 12'(4 * b), value & 32'h000FFFFF);
        if (cfg_param[64 * b + 32 +: 32] !== (value & 32'h000FFFFF)) fail($sformatf("live fields %0d", b));
      end
      write_reg(12'h000, 32'hFFFFFFFF);
      check_read(12'h000, 32'h50494D43);
    end
  endtask

  task automatic loads();
    logic [31:0] fields;
    int          count_before;
    for (int round = 0; round < 8; round++) begin
      int b = $urandom_range(0, 3);
      fields = $urandom & 32'h07FF07FF;
      write_reg(12'h010 + 12'(4 * b), fields);
      count_before = load_count[b];
      expect_load_ack = 1'b1;
      write_reg(12'h012 + 12'(4 * b), $urandom);
      expect_load_ack = 1'b0;
      if (load_count[b] != count_before + 1) fail("LOAD did not pulse cfg_load once");
      if (load_fields[b] !== fields) fail("LOAD took the wrong fields");
      if (main_ack_edge - load_edge[b] != 20) begin
        fail($sformatf("LOAD acknowledged %0d cycles after the pulse", main_ack_edge - load_edge[b]));
      end
    end
  endtask

  task automatic readbacks();
    for (int round = 0; round < 24; round++) begin
      int b = $urandom_range(0, 3);
      logic [4:0] s = 5'($urandom);
      check_read(12'h100 + 12'(32 * b) + 12'(s), readback_word(b, s));
    end
  endtask

  // rst_n asserted a given number of clk cycles after the request rises, during a load and a read.
  task automatic main_reset_sweep(input bit use_load, input int delay);
    logic [31:0] value;
    bit          completed;
    int          pulses_after;
    int          count_before;
    realtime     reset_time;
    write_reg(12'h001, 32'h1);
    write_reg(12'h010, 32'h00000123);
    count_before = load_count[0];
    fork
      begin
        if (use_load) begin
          transfer(1'b1, 12'h012, 32'h0, value, completed);
        end else begin
          transfer(1'b0, 12'h001, 32'h0, value, completed);
        end
      end
      begin
        repeat (delay) @(posedge clk);
        main_reset();
      end
    join
    reset_time = rst_fall_time;
    // Let a served-again request finish count_before counting.
    repeat (60) @(posedge clk);
    if (!completed) fail("transfer across rst_n did not complete");
    if (use_load) begin
      pulses_after = load_count[0] - count_before;
      if (ack_rise_time < reset_time && pulses_after != 1) begin
        fail($sformatf("load acknowledged before rst_n pulsed %0d times", pulses_after));
      end
      if (ack_rise_time > reset_time && (pulses_after < 1 || pulses_after > 2 || load_fields[0] !== 32'h0)) begin
        fail($sformatf("load across rst_n: %0d pulses, fields %08x", pulses_after, load_fields[0]));
      end
    end else begin
      if (ack_rise_time < reset_time && value !== 32'h1) begin
        fail($sformatf("read acknowledged before rst_n lost its data: %08x, delay %0d", value, delay));
      end
      if (ack_rise_time > reset_time && value !== 32'h0) fail("read served after rst_n did not see the reset value");
    end
  endtask

  // reg_rst_n asserted a given number of clk cycles after the request rises, then an access in the
  // first cycle after the reset.
  task automatic front_reset_sweep(input bit use_load, input int delay);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          completed;
    int          count_before;
    old_value = $urandom & 32'h00FFFFFF;
    new_value = $urandom & 32'h00FFFFFF;
    write_reg(12'h005, old_value);
    write_reg(12'h014, 32'h00000456);
    count_before = load_count[1];
    fork
      begin
        if (use_load) begin
          transfer(1'b1, 12'h016, 32'h0, value, completed);
        end else begin
          transfer(1'b1, 12'h005, new_value, value, completed);
        end
      end
      begin
        repeat (delay) @(posedge clk);
        front_reset();
      end
    join
    if (reg_ack !== 1'b0) fail("reg_ack high after reg_rst_n");
    check_read(12'h006, 32'h0);
    transfer(1'b0, 12'h005, 32'h0, value, completed);
    if (use_load && value !== old_value) fail("FCW1 changed by a load across reg_rst_n");
    if (!use_load && value !== old_value && value !== new_value) begin
      fail($sformatf("write across reg_rst_n left %06x, neither %06x nor %06x", value, old_value, new_value));
    end
    if (use_load) begin
      if (load_count[1] - count_before > 1) fail("load across reg_rst_n pulsed twice");
      if (load_count[1] - count_before == 1 && load_fields[1] !== 32'h00000456) fail("load took the wrong fields");
    end
  endtask

  initial begin
    logic [31:0] value;
    bit          completed;

    // Both resets, then an access in the first cycle after each.
    // Let the reset synchronizers release once, so that the first assertion is an edge.
    repeat (8) @(posedge reg_clk);
    #1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    started = 1'b1;
    repeat (3) @(posedge clk);
    fork
      main_reset();
      front_reset();
    join
    check_read(12'h000, 32'h50494D43);
    reset_values();
    write_read();
    loads();
    readbacks();

    for (int delay = 0; delay < 40; delay++) begin
      main_reset_sweep(1'b1, delay);
    end
    for (int delay = 0; delay < 24; delay++) begin
      main_reset_sweep(1'b0, delay);
    end
    for (int delay = 0; delay < 40; delay++) begin
      front_reset_sweep(1'b1, delay);
    end
    for (int delay = 0; delay < 24; delay++) begin
      front_reset_sweep(1'b0, delay);
    end

    // Main reset alone, then an access in the first reg_clk cycle after it.
    main_reset();
    reg_edge();
    check_read(12'h011, 32'h00044A23);

    // Both together in the middle of a write.
    write_reg(12'h007, 32'h123456);
    fork
      begin
        transfer(1'b1, 12'h007, 32'h654321, value, completed);
      end
      begin
        repeat (4) @(posedge clk);
        fork
          main_reset();
          front_reset();
        join
      end
    join
    check_read(12'h007, 32'h0);
    reset_values();

    $display("transfers %0d, errors %0d", transfers, errors);
    if (errors == 0 && transfers > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

`default_nettype wire
