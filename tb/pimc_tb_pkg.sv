package pimc_tb_pkg;

  // CASE FILE
  localparam int IMAGE_WORDS = 16384;
  localparam logic [31:0] MAGIC = 32'h50494D43;

  // control record types, bits 159:152
  localparam logic [7:0] REC_TRANSMIT = 8'h01;
  localparam logic [7:0] REC_STROBES  = 8'h02;
  localparam logic [7:0] REC_ACCESS   = 8'h03;
  localparam logic [7:0] REC_RESET    = 8'h04;
  localparam logic [7:0] REC_END      = 8'h05;
  localparam logic [7:0] REC_PHASE    = 8'h06;
  localparam logic [7:0] REC_MEASURE  = 8'h07;
  localparam logic [7:0] REC_FIGURES  = 8'h08;

  // access flags
  localparam int ACC_WRITE     = 0;
  localparam int ACC_EITHER    = 1;  // a read may return exp0 or exp1
  localparam int ACC_MAIN      = 2;  // rst_n is raised during the transfer
  localparam int ACC_REG       = 3;  // reg_rst_n is raised during the transfer
  localparam int ACC_DEPENDENT = 4;  // exp0 if the last injected transfer completed, else exp1
  localparam int ACC_NOW       = 5;  // raise reg_req at once, whatever the window

  // residual record kinds, bits 159:156
  localparam logic [3:0] RES_PLAIN = 4'd0;
  localparam logic [3:0] RES_FIRST = 4'd1;   // variant of an ambiguous frame, partner follows
  localparam logic [3:0] RES_SECOND = 4'd2;
  localparam logic [3:0] RES_SIGNATURE = 4'd3;  // CRC of a run of regular frames

  // TIMING FROM THE SPECIFICATION
  localparam longint REG_PERIOD_PS = 20000;
  localparam longint REG_FIRST_EDGE_PS = 13100;
  localparam int ACCESS_FIRST = 2;          // access cycle after the request start cycle
  localparam int ACCESS_LAST = 3;
  localparam int ACK_WAIT_PLAIN = 1;        // main acknowledge after the access cycle
  localparam int ACK_WAIT_READBACK = 4;
  localparam int ACK_WAIT_LOAD = 21;
  localparam int ACK_SYNC_FIRST = 3;        // reg_clk edges from main acknowledge to reg_ack
  localparam int ACK_SYNC_LAST = 4;
  localparam int RESULT_FIRST = 5;          // branch 0's word after the ADC launch edge
  localparam int LATENCY_LIMIT = 8;
  localparam int FRAME_CYCLES = 18;
  localparam int REG_RESET_MIN = 10;
  localparam int MAIN_RESET_MIN = 2;

  // TRANSMIT WORDS
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] transmit_word(input logic [31:0] state, input logic [15:0] scale);
    logic signed [31:0] i;
    logic signed [31:0] q;
    i = ($signed({{16{state[31]}}, state[31:16]}) * $signed({16'd0, scale})) >>> 15;
    q = ($signed({{16{state[15]}}, state[15:0]}) * $signed({16'd0, scale})) >>> 15;
    return {i[15:0], q[15:0]};
  endfunction

  // CRC-32 of residual words, most significant bit first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    next = crc;
    for (int i = 31; i >= 0; i--) begin
      if (next[31] ^ word[i])
        next = (next << 1) ^ 32'h04C11DB7;
      else
        next = next << 1;
    end
    return next;
  endfunction

  // ADC channel c as the partition sees it
  function automatic logic [31:0] adc_channel(input logic [111:0] word, input int channel);
    logic [27:0] value;
    value = word[28*channel +: 28];
    return {{2{value[27]}}, value[27:14], {2{value[13]}}, value[13:0]};
  endfunction

endpackage
