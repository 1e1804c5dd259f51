`timescale 1ps / 1ps

module pimc_tb;

  import pimc_tb_pkg::*;
  import quad_rx_adc_feed::next_dout;
  import quad_rx_adc_feed::next_dvalid;
  import quad_rx_adc_feed::ctrl_seen;

  // CLOCKS
  real          period = 7.2338;
  longint       half_ps = 3617;
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.2338;
    half_ps = longint'($rtoi(period * 500.0 + 0.5));
    forever begin
      #(half_ps);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_FIRST_EDGE_PS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_PS / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD_PS / 2);
    end
  end

  // DUT
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [31:0]  tx_data = '0;
  logic         tx_valid = 1'b0;
  logic [1:0]   tx_path = '0;
  logic [31:0]  res_data;
  logic         res_valid;
  logic [1:0]   res_branch;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [4:0]   scan_out;

  pimc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_path    (tx_path),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_branch (res_branch),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  // TIME
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // clk rising edges at or before t; edge k is at (2k - 1) half periods
  function automatic longint edges_at(input longint t);
    return (t + half_ps) / (2 * half_ps);
  endfunction

  function automatic bit on_clk_edge(input longint t);
    return ((t + half_ps) % (2 * half_ps)) == 0;
  endfunction

  function automatic longint clk_edge_time(input longint edge_number);
    return (2 * edge_number - 1) * half_ps;
  endfunction

  // the n-th reg_clk rising edge after time t
  function automatic longint reg_edge_after(input longint t, input int n);
    longint index;
    if (t < REG_FIRST_EDGE_PS)
      index = 0;
    else
      index = (t - REG_FIRST_EDGE_PS) / REG_PERIOD_PS + 1;
    return REG_FIRST_EDGE_PS + (index + n - 1) * REG_PERIOD_PS;
  endfunction

  // CASE IMAGE
  logic [159:0] image [IMAGE_WORDS];
  string        test_name = "";
  int           ctl_count = 0;
  int           adc_count = 0;
  int           res_count = 0;
  int           adc_base = 0;
  int           res_base = 0;
  longint       end_cycle = 0;
  int           errors = 0;
  bit           loaded = 1'b0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", edges_at(now_ps()), text);
  endtask

  function automatic longint record_cycle(input int index);
    return longint'(image[1 + index][151:120]);
  endfunction

  initial begin
    string path;
    foreach (image[i])
      image[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    path = {"tests/cases/", test_name, ".hex"};
    if (test_name != "")
      $readmemh(path, image);
    ctl_count = int'(image[0][31:0]);
    adc_count = int'(image[0][63:32]);
    res_count = int'(image[0][95:64]);
    end_cycle = longint'(image[0][127:96]);
    adc_base = 1 + ctl_count;
    res_base = adc_base + adc_count;
    if (test_name == "" || image[0][159:128] != MAGIC || res_base + res_count > IMAGE_WORDS) begin
      $display("no case image for +test=%s", test_name);
      $display("BENCH FAIL");
      $finish;
    end else begin
      loaded = 1'b1;
      $display("case %s: %0d records, %0d strobes, %0d residual frames, %0d cycles", test_name,
               ctl_count, adc_count, res_count, end_cycle);
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((end_cycle + 4000) * 2 * half_ps);
    $display("ERROR watchdog: the run did not reach cycle %0d", end_cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // SHARED STATE
  longint       main_queue [$];              // rst_n falls in these cycles
  longint       main_queue_length [$];
  longint       main_release_cycle = -1;
  longint       main_assert_ps = -1;
  longint       main_release_ps = -1;
  longint       reg_queue [$];               // reg_rst_n falls at the next reg_clk edge
  int           reg_queue_length [$];
  int           reg_reset_length = 0;
  bit           reg_reset_active = 1'b0;

  // register accesses handed to the requester
  int           access_queue [$];

  // ADC ctrl pins seen by the ADC model
  logic [7:0]   ctrl_value = '0;
  logic [7:0]   ctrl_next = '0;
  bit           ctrl_pending = 1'b0;
  longint       ctrl_either_cycle = 0;
  longint       ctrl_new_cycle = 0;

  // MAIN DOMAIN STIMULUS AND CHECKS
  localparam int SEGMENTS = 8;
  localparam int RUNS = 4;
  localparam int LOOKAHEAD = 8;

  bit           segment_on [SEGMENTS];
  logic [1:0]   segment_path [SEGMENTS];
  longint       segment_next [SEGMENTS];
  int           segment_left [SEGMENTS];
  int           segment_period [SEGMENTS];
  logic [15:0]  segment_scale [SEGMENTS];
  logic [31:0]  segment_state [SEGMENTS];
  int           segment_smooth [SEGMENTS];
  longint       segment_first [SEGMENTS][2];
  longint       segment_second [SEGMENTS][2];

  bit           run_on [RUNS];
  longint       run_next [RUNS];
  int           run_left [RUNS];
  int           run_period [RUNS];

  int           ctl_next = 0;
  int           adc_next = 0;
  int           res_next = 0;
  bit           alive_first = 1'b1;
  bit           alive_second = 1'b1;
  longint       words_checked = 0;
  int           main_resets = 0;
  bit           main_checks_on = 1'b0;
  int           reg_resets = 0;
  logic [31:0]  signature = 32'hFFFFFFFF;
  bit           finished = 1'b0;
  logic [31:0]  held_data = '0;              // last residual word, zero after rst_n
  logic [1:0]   held_branch = '0;
  logic [31:0]  filler_state = 32'h2545F491;

  // strobes passed by the ADC, per branch, for latency and cancellation
  longint       strobe_t0 [4][$];
  logic [111:0] strobe_word [4][$];
  longint       launched_t0 = -1;
  logic [111:0] launched_word = '0;

  // figures
  bit           figures_on = 1'b0;
  longint       figures_from = 0;
  longint       branch_first [4];
  longint       branch_last [4];
  longint       branch_words [4];
  longint       latency_worst = 0;
  bit           measure_on = 1'b0;
  longint       measure_from = 0;
  longint       measure_to = 0;
  int           measure_limit = 0;
  real          power_rx [4];
  real          power_res [4];

  function automatic real word_power(input logic [31:0] word);
    real i;
    real q;
    i = real'($signed(word[31:16]));
    q = real'($signed(word[15:0]));
    return i * i + q * q;
  endfunction

  task automatic dispatch(input longint cycle);
    logic [159:0] record;
    int slot;
    while (ctl_next < ctl_count && record_cycle(ctl_next) <= cycle + LOOKAHEAD) begin
      record = image[1 + ctl_next];
      case (record[159:152])
        REC_TRANSMIT: begin
          slot = -1;
          for (int s = 0; s < SEGMENTS; s++)
            if (!segment_on[s] && slot < 0)
              slot = s;
          if (slot < 0) begin
            fail("too many transmit segments");
          end else begin
            segment_on[slot] = 1'b1;
            segment_path[slot] = record[1:0];
            segment_left[slot] = int'(record[17:2]);
            segment_period[slot] = int'(record[25:18]);
            segment_scale[slot] = record[41:26];
            segment_state[slot] = record[73:42];
            segment_next[slot] = longint'(record[151:120]);
            segment_smooth[slot] = int'(record[77:74]);
            for (int part = 0; part < 2; part++) begin
              segment_first[slot][part] = 0;
              segment_second[slot][part] = 0;
            end
          end
        end
        REC_STROBES: begin
          slot = -1;
          for (int s = 0; s < RUNS; s++)
            if (!run_on[s] && slot < 0)
              slot = s;
          if (slot < 0) begin
            fail("too many strobe runs");
          end else begin
            run_on[slot] = 1'b1;
            run_next[slot] = longint'(record[151:120]);
            run_left[slot] = int'(record[15:0]);
            run_period[slot] = int'(record[23:16]);
          end
        end
        REC_ACCESS: access_queue.push_back(ctl_next);
        REC_RESET: begin
          if (record[16]) begin
            main_queue.push_back(longint'(record[151:120]));
            main_queue_length.push_back(longint'(record[15:0]));
          end else begin
            reg_queue.push_back(longint'(record[151:120]));
            reg_queue_length.push_back(int'(record[15:0]));
          end
        end
        REC_END: ;
        REC_PHASE: $display("cycle %0d: phase %0d", record[151:120], record[15:0]);
        REC_MEASURE: begin
          measure_on = 1'b1;
          measure_from = longint'(record[151:120]);
          measure_to = longint'(record[31:0]);
          measure_limit = int'(record[47:32]);
        end
        REC_FIGURES: begin
          figures_on = 1'b1;
          figures_from = longint'(record[151:120]);
        end
        default: fail($sformatf("unknown record type %0h", record[159:152]));
      endcase
      ctl_next = ctl_next + 1;
    end
  endtask

  task automatic check_residual(input longint cycle);
    logic [159:0] record;
    logic [159:0] partner;
    longint start;
    longint last;
    longint period;
    longint groups;
    int offset;
    bit expect_valid;
    bit match_first;
    bit match_second;
    logic [31:0] word_first;
    logic [31:0] word_second;

    expect_valid = 1'b0;
    offset = 0;
    start = 0;
    last = 0;
    if (res_next < res_count) begin
      record = image[res_base + res_next];
      start = longint'(record[151:128]);
      if (record[159:156] == RES_SIGNATURE) begin
        groups = longint'(record[63:32]);
        period = longint'(record[95:64]);
        last = start + (groups - 1) * period + 3;
        if (cycle >= start && cycle <= last) begin
          offset = int'((cycle - start) % period);
          expect_valid = offset < 4;
        end
      end else begin
        last = start + 3;
        offset = int'(cycle - start);
        if (cycle >= start && offset < 4 && record[152 + offset])
          expect_valid = 1'b1;
      end
    end

    if (res_valid !== expect_valid) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, expect_valid));
    end else if (!expect_valid) begin
      if (res_data !== held_data || res_branch !== held_branch)
        fail($sformatf("res_data %08h and res_branch %0d with res_valid low, expected %08h and %0d",
                       res_data, res_branch, held_data, held_branch));
    end else begin
      word_first = record[32*offset +: 32];
      if (res_branch !== offset[1:0])
        fail($sformatf("res_branch %0d, expected %0d", res_branch, offset));
      if (record[159:156] == RES_SIGNATURE) begin
        signature = crc_word(signature, res_data);
      end else if (record[159:156] == RES_FIRST) begin
        partner = image[res_base + res_next + 1];
        word_second = partner[32*offset +: 32];
        match_first = res_data === word_first;
        match_second = res_data === word_second;
        alive_first = alive_first & match_first;
        alive_second = alive_second & match_second;
        if (!alive_first && !alive_second)
          fail($sformatf("res_data %08h of branch %0d matches neither frame variant (%08h, %08h)",
                         res_data, offset, word_first, word_second));
      end else if (res_data !== word_first) begin
        fail($sformatf("res_data %08h of branch %0d, expected %08h", res_data, offset, word_first));
      end
      words_checked = words_checked + 1;
      held_data = res_data;
      held_branch = res_branch;
    end

    if (res_next < res_count && cycle >= last) begin
      if (record[159:156] == RES_SIGNATURE) begin
        if (signature !== record[31:0])
          fail($sformatf("signature %08h of the %0d frames from cycle %0d, expected %08h", signature,
                         record[63:32], start, record[31:0]));
        signature = 32'hFFFFFFFF;
        res_next = res_next + 1;
        alive_first = 1'b1;
        alive_second = 1'b1;
      end else if (record[159:156] == RES_FIRST) begin
        res_next = res_next + 2;
      end else begin
        res_next = res_next + 1;
        alive_first = 1'b1;
        alive_second = 1'b1;
      end
    end
  endtask

  task automatic check_ctrl(input longint cycle);
    if (ctrl_pending && cycle >= ctrl_new_cycle) begin
      ctrl_value = ctrl_next;
      ctrl_pending = 1'b0;
    end
    if (ctrl_pending && cycle == ctrl_either_cycle) begin
      if (ctrl_seen !== ctrl_value && ctrl_seen !== ctrl_next)
        fail($sformatf("ADC ctrl %02h, expected %02h or %02h", ctrl_seen, ctrl_value, ctrl_next));
    end else if (ctrl_seen !== ctrl_value) begin
      fail($sformatf("ADC ctrl %02h, expected %02h", ctrl_seen, ctrl_value));
    end
  endtask

  task automatic account_word(input longint cycle);
    int b;
    longint t0;
    logic [111:0] word;
    b = int'(res_branch);
    if (strobe_t0[b].size() == 0) begin
      fail($sformatf("word of branch %0d without a strobe", b));
      return;
    end
    t0 = strobe_t0[b].pop_front();
    word = strobe_word[b].pop_front();
    if (figures_on && t0 >= figures_from) begin
      if (branch_words[b] == 0)
        branch_first[b] = cycle;
      branch_last[b] = cycle;
      branch_words[b] = branch_words[b] + 1;
      if (cycle - (t0 + 1) > latency_worst)
        latency_worst = cycle - (t0 + 1);
    end
    if (measure_on && t0 >= measure_from && t0 < measure_to) begin
      power_rx[b] = power_rx[b] + word_power(adc_channel(word, b));
      power_res[b] = power_res[b] + word_power(res_data);
    end
  endtask

  task automatic drive_transmit(input longint cycle);
    int found;
    found = 0;
    tx_valid = 1'b0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (segment_on[s] && segment_next[s] == cycle) begin
        found = found + 1;
        segment_state[s] = xorshift(segment_state[s]);
        tx_valid = 1'b1;
        tx_path = segment_path[s];
        if (segment_smooth[s] == 0) begin
          tx_data = transmit_word(segment_state[s], segment_scale[s]);
        end else begin
          for (int part = 0; part < 2; part++) begin
            longint raw;
            longint value;
            raw = longint'($signed(segment_state[s][16*(1-part) +: 16]));
            segment_first[s][part] = segment_first[s][part]
                + ((raw - segment_first[s][part]) >>> segment_smooth[s]);
            segment_second[s][part] = segment_second[s][part]
                + ((segment_first[s][part] - segment_second[s][part]) >>> segment_smooth[s]);
            value = (segment_second[s][part] * longint'(segment_scale[s])) >>> 12;
            if (value > 32767)
              value = 32767;
            if (value < -32768)
              value = -32768;
            tx_data[16*(1-part) +: 16] = value[15:0];
          end
        end
        segment_left[s] = segment_left[s] - 1;
        segment_next[s] = cycle + longint'(segment_period[s]);
        if (segment_left[s] == 0)
          segment_on[s] = 1'b0;
      end
    end
    if (found > 1)
      fail("two transmit words in one cycle");
  endtask

  // Between strobes dout carries noise, since the interface defines it only with dvalid.
  task automatic drive_adc(input longint cycle);
    next_dvalid = 1'b0;
    for (int part = 0; part < 4; part++) begin
      filler_state = xorshift(filler_state);
      next_dout[28*part +: 28] = filler_state[27:0];
    end
    for (int s = 0; s < RUNS; s++) begin
      if (run_on[s] && run_next[s] == cycle + 1) begin
        if (adc_next >= adc_count) begin
          fail("ADC words exhausted");
        end else begin
          next_dvalid = 1'b1;
          next_dout = image[adc_base + adc_next][111:0];
          launched_t0 = cycle + 1;
          launched_word = image[adc_base + adc_next][111:0];
          adc_next = adc_next + 1;
        end
        run_left[s] = run_left[s] - 1;
        run_next[s] = run_next[s] + longint'(run_period[s]);
        if (run_left[s] == 0)
          run_on[s] = 1'b0;
      end
    end
  endtask

  initial begin
    longint cycle;
    foreach (segment_on[s])
      segment_on[s] = 1'b0;
    foreach (run_on[s])
      run_on[s] = 1'b0;
    for (int b = 0; b < 4; b++) begin
      branch_words[b] = 0;
      branch_first[b] = 0;
      branch_last[b] = 0;
      power_rx[b] = 0.0;
      power_res[b] = 0.0;
    end
    next_dvalid = 1'b0;
    next_dout = '0;
    wait (loaded);

    forever begin
      @(negedge clk);
      cycle = edges_at(now_ps());

      // checks of this cycle, before anything is driven
      if (main_checks_on) begin
        check_residual(cycle);
        check_ctrl(cycle);
        if (res_valid === 1'b1)
          account_word(cycle);
      end
      if (launched_t0 == cycle && ctrl_seen[0] === 1'b1) begin
        for (int b = 0; b < 4; b++) begin
          strobe_t0[b].push_back(launched_t0);
          strobe_word[b].push_back(launched_word);
        end
      end

      dispatch(cycle);

      // main reset, at its start and end
      if (cycle == main_release_cycle) begin
        rst_n = 1'b1;
        main_release_ps = now_ps();
      end
      if (main_queue.size() > 0 && main_queue[0] <= cycle) begin
        main_release_cycle = cycle + main_queue_length[0];
        void'(main_queue.pop_front());
        void'(main_queue_length.pop_front());
        main_resets = main_resets + 1;
        rst_n = 1'b0;
        held_data = '0;
        held_branch = '0;
        main_assert_ps = now_ps();
        main_release_ps = -1;
        ctrl_value = '0;
        ctrl_pending = 1'b0;
        for (int b = 0; b < 4; b++) begin
          strobe_t0[b].delete();
          strobe_word[b].delete();
        end
      end
      if (main_resets >= 2)
        main_checks_on = 1'b1;

      drive_transmit(cycle);
      drive_adc(cycle);

      if (cycle >= end_cycle)
        finish_run();
    end
  end

  // REGISTER PORT REQUESTER
  typedef enum int {IDLE, WAIT_ACK, WAIT_FALL, IN_RESET} requester_state_t;

  requester_state_t requester = IDLE;
  int           current = -1;
  logic [159:0] access = '0;
  longint       start_cycle = 0;
  longint       start_ps = 0;
  longint       ack_earliest = 0;
  longint       ack_latest = 0;
  bit           timed = 1'b0;
  int           idle_edges = 0;
  int           reg_reset_left = 0;
  bit           last_completed = 1'b0;
  logic [31:0]  expect_rdata = '0;
  bit           rdata_known = 1'b0;
  logic [31:0]  main_rdata = '0;
  bit           main_rdata_known = 1'b0;
  longint       injected_main_ps = -1;
  int           reg_edges = 0;
  int           inject_reg_edge = -1;
  bit           reg_checks_on = 1'b0;

  function automatic int ack_wait(input logic [11:0] address, input bit write);
    if (address >= 12'h100 && address < 12'h180 && !write)
      return ACK_WAIT_READBACK;
    if (write && address >= 12'h010 && address < 12'h020 && address[1:0] == 2'd2)
      return ACK_WAIT_LOAD;
    return ACK_WAIT_PLAIN;
  endfunction

  task automatic launch(input longint t0_ps);
    logic [31:0] data;
    longint first_access;
    longint last_access;
    int wait_cycles;
    access = image[1 + current];
    start_ps = t0_ps;
    start_cycle = edges_at(t0_ps);
    first_access = start_cycle + ACCESS_FIRST;
    last_access = start_cycle + ACCESS_LAST;
    wait_cycles = ack_wait(access[27:16], access[8 + ACC_WRITE]);
    ack_earliest = reg_edge_after(clk_edge_time(first_access + wait_cycles), ACK_SYNC_FIRST);
    ack_latest = reg_edge_after(clk_edge_time(last_access + wait_cycles), ACK_SYNC_LAST);
    timed = !access[8 + ACC_NOW] && !access[8 + ACC_MAIN] && !access[8 + ACC_REG];
    data = access[59:28];
    reg_we = access[8 + ACC_WRITE];
    reg_addr = access[27:16];
    reg_wdata = data;
    reg_req = 1'b1;
    if (timed && access[8 + ACC_WRITE] && access[27:16] == 12'h002) begin
      ctrl_pending = 1'b1;
      ctrl_next = data[7:0];
      ctrl_either_cycle = first_access + 2;
      ctrl_new_cycle = last_access + 2;
    end
    if (access[8 + ACC_MAIN]) begin
      main_queue.push_front(start_cycle + longint'(access[99:92]));
      main_queue_length.push_front(longint'(access[111:100]));
      injected_main_ps = clk_edge_time(main_queue[0]) + half_ps;
    end
    if (access[8 + ACC_REG]) begin
      inject_reg_edge = reg_edges + int'(access[99:92]);
      reg_reset_length = int'(access[111:100]);
    end
  endtask

  task automatic check_read(input logic [31:0] value, input bit completed);
    logic [31:0] exp0;
    logic [31:0] exp1;
    bit ok;
    exp0 = access[59:28];
    exp1 = access[91:60];
    if (access[8 + ACC_MAIN])
      ok = completed ? (value == exp0) : (value == exp1);
    else if (access[8 + ACC_DEPENDENT])
      ok = last_completed ? (value == exp0)
                          : (value == exp1 || (access[8 + ACC_EITHER] && value == exp0));
    else if (access[8 + ACC_EITHER])
      ok = value == exp0 || value == exp1;
    else
      ok = value == exp0;
    if (!ok)
      fail($sformatf("read of %03h returned %08h, expected %08h%s", access[27:16], value, exp0,
                     access[8 + ACC_EITHER] || access[8 + ACC_MAIN] || access[8 + ACC_DEPENDENT]
                     ? $sformatf(" or %08h", exp1) : ""));
  endtask

  initial begin
    longint t;
    longint t0;
    longint edge_ps;
    longint cycle;
    logic [159:0] next_access;
    bit ready;
    wait (loaded);

    forever begin
      @(negedge reg_clk);
      t = now_ps();
      t0 = t + REG_PERIOD_PS / 2;
      edge_ps = t - REG_PERIOD_PS / 2;
      cycle = edges_at(t);
      reg_edges = reg_edges + 1;

      // reg_ack and reg_rdata in every reg_clk cycle once reg_rst_n has acted
      if (reg_checks_on) begin
        if (!reg_rst_n) begin
          if (reg_ack !== 1'b0)
            fail("reg_ack high during reg_rst_n");
          if (reg_rdata !== '0)
            fail("reg_rdata not cleared by reg_rst_n");
          expect_rdata = '0;
          rdata_known = 1'b1;
        end else begin
          if (requester != WAIT_ACK && reg_ack !== 1'b0)
            fail("reg_ack high with no request");
        end
      end

      case (requester)
        IDLE: begin
          idle_edges = idle_edges + 1;
          if (access_queue.size() > 0 && reg_rst_n) begin
            current = access_queue[0];
            next_access = image[1 + current];
            ready = 1'b0;
            if (next_access[8 + ACC_NOW])
              ready = cycle >= record_cycle(current);
            else if (idle_edges >= 4 && !on_clk_edge(t0))
              ready = edges_at(t0) + ACCESS_FIRST >= record_cycle(current);
            if (ready) begin
              void'(access_queue.pop_front());
              if (!next_access[8 + ACC_NOW]
                  && edges_at(t0) + ACCESS_LAST > record_cycle(current) + longint'(next_access[7:0]))
                fail($sformatf("access %0d to %03h missed its window %0d to %0d", current,
                               next_access[27:16], record_cycle(current),
                               record_cycle(current) + longint'(next_access[7:0])));
              launch(t0);
              requester = WAIT_ACK;
            end
          end
        end

        WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            bit completed;
            completed = injected_main_ps < 0 || edge_ps < injected_main_ps;
            if (timed && main_assert_ps < start_ps && (edge_ps < ack_earliest || edge_ps > ack_latest))
              fail($sformatf("reg_ack rose at %0d ps, expected from %0d to %0d ps", edge_ps,
                             ack_earliest, ack_latest));
            if (main_assert_ps >= 0 && edge_ps >= main_assert_ps
                && (main_release_ps < 0 || edge_ps < reg_edge_after(main_release_ps, 2)))
              fail("reg_ack rose while the main domain was in reset");
            if (!access[8 + ACC_WRITE]) begin
              check_read(reg_rdata, completed);
              main_rdata = reg_rdata;
              main_rdata_known = 1'b1;
            end else if (main_rdata_known && reg_rdata !== main_rdata) begin
              fail($sformatf("reg_rdata %08h after a write, expected the last read %08h", reg_rdata,
                             main_rdata));
            end
            expect_rdata = reg_rdata;
            rdata_known = main_rdata_known;
            if (access[8 + ACC_MAIN]) begin
              last_completed = completed;
              $display("cycle %0d: rst_n %0d cycles after the request, transfer %s", cycle,
                       access[99:92], completed ? "completed before it" : "served after it");
            end
            if (access[8 + ACC_REG])
              last_completed = 1'b1;
            injected_main_ps = -1;
            reg_req = 1'b0;
            requester = WAIT_FALL;
          end else if (edge_ps > ack_latest + (timed ? 0 : 400 * 2 * half_ps)) begin
            fail($sformatf("no reg_ack for access %0d to %03h", current, access[27:16]));
            reg_req = 1'b0;
            requester = WAIT_FALL;
          end
        end

        WAIT_FALL: begin
          if (reg_ack !== 1'b0)
            fail("reg_ack still high after reg_req fell");
          idle_edges = 0;
          requester = IDLE;
        end

        IN_RESET: ;
      endcase

      if (reg_checks_on && reg_rst_n && rdata_known && reg_rdata !== expect_rdata)
        fail($sformatf("reg_rdata %08h, expected %08h", reg_rdata, expect_rdata));

      // reg_rst_n from a record or from an access, after this cycle's checks
      if (!reg_reset_active && ((reg_queue.size() > 0 && cycle >= reg_queue[0])
                                || (inject_reg_edge >= 0 && reg_edges >= inject_reg_edge))) begin
        reg_rst_n = 1'b0;
        reg_reset_active = 1'b1;
        reg_resets = reg_resets + 1;
        if (reg_resets >= 2)
          reg_checks_on = 1'b1;
        if (inject_reg_edge >= 0 && reg_edges >= inject_reg_edge) begin
          inject_reg_edge = -1;
        end else begin
          reg_reset_length = reg_queue_length[0];
          void'(reg_queue.pop_front());
          void'(reg_queue_length.pop_front());
        end
        reg_reset_left = reg_reset_length;
        if (requester == WAIT_ACK)
          last_completed = 1'b0;
        if (requester == WAIT_ACK || requester == WAIT_FALL)
          $display("cycle %0d: reg_rst_n during a transfer, %s", cycle,
                   last_completed ? "acknowledged before it" : "not acknowledged");
        if (requester == WAIT_ACK || requester == WAIT_FALL)
          reg_req = 1'b0;
        requester = IN_RESET;
      end else if (reg_reset_active) begin
        reg_reset_left = reg_reset_left - 1;
        if (reg_reset_left <= 0) begin
          reg_rst_n = 1'b1;
          reg_reset_active = 1'b0;
          idle_edges = 0;
          requester = IDLE;
        end
      end
    end
  end

  // ASYNCHRONOUS RESET ASSERTION
  // Both resets clear their outputs without a clock edge, so they are checked before the next edge.
  initial begin
    wait (loaded);
    forever begin
      @(negedge rst_n);
      #(half_ps / 2);
      if (main_resets >= 2 && (res_valid !== 1'b0 || res_data !== '0 || res_branch !== '0))
        fail($sformatf("residual outputs %b %08h %0d not cleared by rst_n", res_valid, res_data,
                       res_branch));
    end
  end

  initial begin
    wait (loaded);
    forever begin
      @(negedge reg_rst_n);
      #(REG_PERIOD_PS / 4);
      if (reg_checks_on && (reg_ack !== 1'b0 || reg_rdata !== '0))
        fail($sformatf("reg_ack %b and reg_rdata %08h not cleared by reg_rst_n", reg_ack,
                       reg_rdata));
    end
  end

  // END OF RUN
  task automatic finish_run();
    real mean;
    real cancellation;
    real worst_cancellation;
    if (finished)
      return;
    finished = 1'b1;
    if (ctl_next < ctl_count)
      fail($sformatf("%0d control records never reached", ctl_count - ctl_next));
    if (res_next < res_count)
      fail($sformatf("%0d residual frames never seen", res_count - res_next));
    if (access_queue.size() > 0 || requester != IDLE)
      fail("register accesses left over");
    if (adc_next != adc_count)
      fail($sformatf("%0d of %0d ADC words used", adc_next, adc_count));

    if (figures_on) begin
      for (int b = 0; b < 4; b++) begin
        if (branch_words[b] < 2) begin
          fail($sformatf("branch %0d gave %0d words", b, branch_words[b]));
        end else begin
          mean = real'(branch_last[b] - branch_first[b]) / real'(branch_words[b] - 1);
          if (mean != 18.0)
            fail($sformatf("branch %0d: %0.3f cycles between residuals", b, mean));
        end
      end
      mean = real'(branch_last[0] - branch_first[0]) / real'(branch_words[0] - 1);
      $display("FIGURE residual_cycles %0d", $rtoi(mean + 0.5));
      $display("FIGURE latency_cycles %0d", latency_worst);
      if (latency_worst > LATENCY_LIMIT)
        fail($sformatf("latency %0d edges", latency_worst));
    end

    if (measure_on) begin
      worst_cancellation = 1000.0;
      for (int b = 0; b < 4; b++) begin
        if (power_res[b] <= 0.0)
          cancellation = 99.9;
        else
          cancellation = 10.0 * $log10(power_rx[b] / power_res[b]);
        $display("branch %0d cancellation %0.1f dB", b, cancellation);
        if (cancellation < worst_cancellation)
          worst_cancellation = cancellation;
      end
      $display("FIGURE cancellation_db %0.1f", worst_cancellation);
      if (worst_cancellation * 10.0 < real'(measure_limit))
        fail($sformatf("cancellation %0.1f dB below %0.1f dB", worst_cancellation,
                       real'(measure_limit) / 10.0));
    end

    $display("%0d residual words checked, %0d errors", words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
