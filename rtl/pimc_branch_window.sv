// History window of one source: seven samples in flip-flops, refilled from its bank.
`default_nettype none

module pimc_branch_window
  import pimc_pkg::*;
#(
  parameter int FIRST_SLOT = 3,
  parameter int SECOND_SLOT = 5,
  parameter int LATE_PHASE = 3,
  parameter bit OFFSET_AT_EDGE = 1'b1   // source 0 sets its offset at the frame edge, source 1 a cycle later
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire  [4:0]  slot,
  input  wire  [PHASES-1:0] phase,
  input  wire         frame_edge,
  input  wire         load_now,
  input  wire  [23:15] delay,
  input  wire  [7:0]  pointer_next,      // visible writes of the coming frame's bank
  input  wire  [7:0]  pointer,           // visible writes of the bank now
  input  wire  [8:0]  count,
  input  wire  [31:0] read_data,
  output logic        read_request,
  output logic [7:0]  read_address,
  output logic [31:0] sample [5]
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_TOP = 2'd1;
  localparam logic [1:0] KIND_BOTTOM = 2'd2;
  localparam logic [1:0] KIND_LATE = 2'd3;

  logic [31:0] window [WINDOW];
  logic [7:0] base;
  logic [7:0] base_next;
  logic [7:0] low;
  logic [7:0] low_now;
  logic [7:0] snapshot;
  logic loaded;
  logic [7:0] request_base;
  logic [1:0] offset;
  logic [2:0] offset_select;              // one-hot offset of 0, 1 and 2 or more
  logic [7:0] gap;
  logic [1:0] kind;
  logic [1:0] kind_stage [3];
  logic zero_stage [3];
  logic late_taken;
  logic request_slot;
  logic [7:0] age;
  logic zero;

  function automatic logic [7:0] early_base(input logic [23:15] value);
    return value[23:16] - 8'd1 + {7'd0, value[15]};
  endfunction

  // FRAME ANCHOR
  // The anchor is formed in slot 0 from registered values, because the delay of source 1 and a load
  // land on the frame edge itself.
  assign low_now = snapshot - 8'd4 - early_base(delay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
      loaded <= 1'b0;
      low <= '0;
    end else begin
      if (frame_edge) begin
        snapshot <= pointer_next;
        loaded <= load_now;
      end
      if (slot == 5'd0) begin
        low <= low_now;
      end
    end
  end

  // READ REQUESTS
  assign gap = low - 8'd1 - base;
  assign request_slot = slot == 5'(FIRST_SLOT) || slot == 5'(SECOND_SLOT);

  always_comb begin
    kind = KIND_NONE;
    if (request_slot || phase[LATE_PHASE]) begin
      if (gap[7]) begin
        kind = KIND_BOTTOM;
      end else if (gap != 8'd0) begin
        kind = KIND_TOP;
      end else if (phase[LATE_PHASE]) begin
        kind = KIND_LATE;
      end
    end
  end

  assign read_request = kind != KIND_NONE;
  assign read_address = (kind == KIND_BOTTOM) ? base - 8'd1 : base + 8'd7;
  assign age = pointer - 8'd1 - read_address;
  assign zero = !(count[8] || age < count[7:0]);

  // The late read is speculative: its sample enters only if the delay update lowered the early base.
  always_ff @(posedge clk) begin
    if (phase[LATE_PHASE]) begin
      request_base <= early_base(delay);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_stage <= '{default: KIND_NONE};
      zero_stage <= '{default: 1'b0};
    end else if (load_now) begin
      kind_stage <= '{default: KIND_NONE};
      zero_stage <= '{default: 1'b0};
    end else begin
      kind_stage[0] <= kind;
      zero_stage[0] <= zero;
      kind_stage[1] <= kind_stage[0];
      zero_stage[1] <= zero_stage[0];
      kind_stage[2] <= kind_stage[1];
      zero_stage[2] <= zero_stage[1];
    end
  end

  assign late_taken = kind_stage[2] == KIND_LATE && early_base(delay) + 8'd1 == request_base;

  // BASE ADDRESS
  always_comb begin
    base_next = base;
    if (slot == 5'd0 && loaded) begin
      base_next = low_now - 8'd8;
    end else if (kind == KIND_TOP || late_taken) begin
      base_next = base + 8'd1;
    end else if (kind == KIND_BOTTOM) begin
      base_next = base - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= base_next;
    end
  end

  // FARROW OFFSET
  // Held one-hot, so that the sample selects need no decode.
  assign offset = 2'((OFFSET_AT_EDGE ? pointer_next - 8'd4 - early_base(delay) : low_now) - base_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_select <= 3'b001;
    end else if (OFFSET_AT_EDGE ? frame_edge : slot == 5'd0) begin
      offset_select <= {offset[1], offset == 2'd1, offset == 2'd0};
    end
  end

  // WINDOW SHIFT
  logic shift_up;
  logic shift_down;
  logic [31:0] entry;
  logic window_clock;

  assign shift_up = kind_stage[2] == KIND_TOP || late_taken;
  assign shift_down = kind_stage[2] == KIND_BOTTOM;
  assign entry = zero_stage[2] ? 32'd0 : read_data;

  pimc_icg u_icg_window (
    .clk     (clk),
    .enable  (shift_up || shift_down),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (shift_up) begin
      for (int position = 0; position < WINDOW - 1; position++) begin
        window[position] <= window[position+1];
      end
      window[WINDOW-1] <= entry;
    end else begin
      for (int position = 1; position < WINDOW; position++) begin
        window[position] <= window[position-1];
      end
      window[0] <= entry;
    end
  end

  // FARROW SAMPLES
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      sample[m] = ({32{offset_select[0]}} & window[m]) | ({32{offset_select[1]}} & window[m+1]) | ({32{offset_select[2]}} & window[m+2]);
    end
  end

endmodule

`default_nettype wire
