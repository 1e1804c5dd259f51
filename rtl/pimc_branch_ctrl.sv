// Slot counter, frame kinds, refill count, loads and live fields of one branch.
`default_nettype none

module pimc_branch_ctrl
  import pimc_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         strobe,          // registered rx_valid
  input  wire         load_pulse,      // registered cfg_load
  input  wire  [19:0] live_in,         // registered cfg_param bits 51:32
  input  wire  [1:0]  enable,
  input  wire  [1:0]  eligible_next,   // bank count covers D + 4 for the coming frame
  output logic [4:0]  slot,
  output logic [4:0]  slot_next,
  output logic        frame_edge,
  output logic        load_now,
  output logic        normal,
  output logic [PHASES-1:0] phase,
  output logic [PHASES-1:0] phase_next,
  output logic [1:0]  active,
  output logic        freeze,
  output logic [2:0]  step_w,
  output logic [2:0]  step_g,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,
  output logic [4:0]  pmin_log2
);

  logic pending;
  logic [2:0] refill;
  logic [2:0] refill_next;
  logic seen_normal;
  logic seen_resync;

  assign frame_edge = !strobe && slot == 5'(SLOTS - 1);
  assign normal = strobe && slot == 5'(RESIDUAL_SLOT);
  assign load_now = frame_edge && (pending || load_pulse);

  // SLOT COUNTER AND UPDATE PHASES
  // The next values are also decoded into registered selects by the datapath units.
  assign slot_next = strobe ? 5'(RESIDUAL_SLOT + 1) : frame_edge ? 5'd0 : slot + 5'd1;
  assign phase_next = {phase[PHASES-2:0], normal};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      phase <= '0;
    end else begin
      slot <= slot_next;
      phase <= phase_next;
    end
  end

  // FRAME KIND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_normal <= 1'b0;
      seen_resync <= 1'b0;
    end else if (frame_edge) begin
      seen_normal <= 1'b0;
      seen_resync <= 1'b0;
    end else begin
      if (normal) begin
        seen_normal <= 1'b1;
      end
      if (strobe != (slot == 5'(RESIDUAL_SLOT))) begin
        seen_resync <= 1'b1;
      end
    end
  end

  // LOAD REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (frame_edge) begin
      pending <= 1'b0;
    end else if (load_pulse) begin
      pending <= 1'b1;
    end
  end

  // REFILL COUNT
  always_comb begin
    if (load_now || seen_resync || !seen_normal) begin
      refill_next = 3'(REFILL_FRAMES);
    end else if (refill != 3'd0) begin
      refill_next = refill - 3'd1;
    end else begin
      refill_next = refill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill <= 3'(REFILL_FRAMES);
      active <= '0;
    end else if (frame_edge) begin
      refill <= refill_next;
      active <= (refill_next == 3'd0) ? (enable & eligible_next) : 2'b00;
    end
  end

  // LIVE FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
      step_w <= '0;
      step_g <= '0;
      loop_kp <= '0;
      loop_ki <= '0;
      pmin_log2 <= '0;
    end else if (frame_edge) begin
      freeze <= live_in[0];
      step_w <= live_in[3:1];
      step_g <= live_in[6:4];
      loop_kp <= live_in[10:7];
      loop_ki <= live_in[14:11];
      pmin_log2 <= live_in[19:15];
    end
  end

endmodule

`default_nettype wire
