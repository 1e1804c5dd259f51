// One receive branch of the canceller with two adaptive sources.
`default_nettype none

module pimc_branch
  import pimc_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire  [31:0] basis_data,
  input  wire         basis_valid,
  input  wire  [1:0]  basis_path,
  input  wire  [31:0] rx_data,
  input  wire         rx_valid,
  output logic [31:0] res_data,
  output logic        res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [63:0] cfg_param,       // bits 63:52 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         cfg_load,
  input  wire  [4:0]  rb_sel,
  output logic [31:0] rb_data,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [3:0]  scan_in,         // connected when the flow stitches the chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // RESET
  logic reset_n;

  pimc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  // INPUT REGISTERS
  logic [31:0] basis_data_reg;
  logic basis_valid_reg;
  logic [1:0] basis_path_reg;
  logic [31:0] rx_data_reg;
  logic rx_valid_reg;
  logic [19:0] live_reg;
  logic [10:0] load_reg [2];
  logic cfg_load_reg;
  logic [4:0] rb_sel_reg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      basis_data_reg <= '0;
      basis_valid_reg <= 1'b0;
      basis_path_reg <= '0;
      rx_data_reg <= '0;
      rx_valid_reg <= 1'b0;
      live_reg <= '0;
      load_reg <= '{default: '0};
      cfg_load_reg <= 1'b0;
      rb_sel_reg <= '0;
    end else begin
      basis_data_reg <= basis_data;
      basis_valid_reg <= basis_valid;
      basis_path_reg <= basis_path;
      rx_data_reg <= rx_data;
      rx_valid_reg <= rx_valid;
      live_reg <= cfg_param[51:32];
      load_reg[0] <= cfg_param[10:0];
      load_reg[1] <= cfg_param[26:16];
      cfg_load_reg <= cfg_load;
      rb_sel_reg <= rb_sel;
    end
  end

  // CONTROL
  logic [4:0] slot;
  logic [4:0] slot_next;
  logic frame_edge;
  logic load_now;
  logic normal;
  logic [PHASES-1:0] phase;
  logic [PHASES-1:0] phase_next;
  logic [1:0] active;
  logic freeze;
  logic [2:0] step_w;
  logic [2:0] step_g;
  logic [3:0] loop_kp;
  logic [3:0] loop_ki;
  logic [4:0] pmin_log2;
  logic [1:0] eligible_next;

  logic [1:0] enable;   // source enables, held by the source state

  pimc_branch_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .strobe        (rx_valid_reg),
    .load_pulse    (cfg_load_reg),
    .live_in       (live_reg),
    .enable        (enable),
    .eligible_next (eligible_next),
    .slot          (slot),
    .slot_next     (slot_next),
    .frame_edge    (frame_edge),
    .load_now      (load_now),
    .normal        (normal),
    .phase         (phase),
    .phase_next    (phase_next),
    .active        (active),
    .freeze        (freeze),
    .step_w        (step_w),
    .step_g        (step_g),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .pmin_log2     (pmin_log2)
  );

  // SOURCE STATE
  logic [1:0] path [2];
  logic [1:0] path_next [2];
  logic [23:0] delay [2];
  logic [1:0] delay_up;
  logic [1:0] delay_down;
  logic signed [16:0] integ [2];
  logic signed [17:0] tap_i [2][TAPS];
  logic signed [17:0] tap_q [2][TAPS];
  logic signed [17:0] gained_i [2][TAPS];
  logic signed [17:0] gained_q [2][TAPS];
  logic signed [17:0] gain_i [2];
  logic signed [17:0] gain_q [2];
  logic [31:0] power [2];
  logic [31:0] power_z [2];
  logic [31:0] power_q [2];
  logic [31:0] power_line [2][TAPS-1];
  logic signed [15:0] prompt_line_i [2][TAPS-1];
  logic signed [15:0] prompt_line_q [2][TAPS-1];
  logic signed [15:0] diff_line_i [2][TAPS-1];
  logic signed [15:0] diff_line_q [2][TAPS-1];
  logic signed [17:0] gained_line_i [2][TAPS-1];
  logic signed [17:0] gained_line_q [2][TAPS-1];
  logic [4:0] shift_w [2];
  logic [4:0] lead_diff [2];

  // FORWARD PASS AND UPDATE SIGNALS
  logic signed [15:0] prompt_i [2];
  logic signed [15:0] prompt_q [2];
  logic signed [15:0] diff_i [2];
  logic signed [15:0] diff_q [2];
  logic signed [15:0] replica_i [2];
  logic signed [15:0] replica_q [2];
  logic signed [15:0] output_i [2];
  logic signed [15:0] output_q [2];
  logic signed [15:0] slope_i [2];
  logic signed [15:0] slope_q [2];
  logic signed [17:0] gained_head_i [2];
  logic signed [17:0] gained_head_q [2];
  logic [31:0] prompt_power [2];
  logic [31:0] output_power [2];
  logic [31:0] diff_power [2];
  logic signed [32:0] correlation [2];
  logic [1:0] tap_write;
  logic signed [17:0] tap_new_i [TAPS];
  logic signed [17:0] tap_new_q [TAPS];
  logic [1:0] gained_write;
  logic signed [17:0] gained_new_i [TAPS];
  logic signed [17:0] gained_new_q [TAPS];
  logic [1:0] gain_write;
  logic signed [17:0] gain_new_i;
  logic signed [17:0] gain_new_q;
  logic [1:0] delay_write;
  logic [23:0] delay_new;
  logic delay_rise;
  logic delay_fall;
  logic signed [16:0] integ_new;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [15:0] cancel_i;
  logic signed [15:0] cancel_q;
  logic signed [15:0] prompt_next_i;
  logic signed [15:0] prompt_next_q;
  logic aux_active;
  logic signed [20:0] aux_a [6];
  logic signed [17:0] aux_b [6];
  logic [5:0] aux_negate;
  logic [35:0] lane_sum [6];
  logic [35:0] lane_carry [6];

  for (genvar s = 0; s < 2; s++) begin : g_source
    logic [10:0] load_field;

    assign load_field = load_reg[s];
    assign path_next[s] = load_now ? load_field[9:8] : path[s];

    pimc_branch_source u_source (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .load_now      (load_now),
      .load_field    (load_field),
      .pmin_next     (live_reg[19:15]),
      .freeze        (freeze),
      .active        (active[s]),
      .commit        (phase[3]),
      .power_update  (phase[5]),
      .prompt_i      (prompt_i[s]),
      .prompt_q      (prompt_q[s]),
      .diff_i        (diff_i[s]),
      .diff_q        (diff_q[s]),
      .gained_head_i (gained_head_i[s]),
      .gained_head_q (gained_head_q[s]),
      .prompt_power  (prompt_power[s]),
      .output_power  (output_power[s]),
      .diff_power    (diff_power[s]),
      .tap_write     (tap_write[s]),
      .tap_new_i     (tap_new_i),
      .tap_new_q     (tap_new_q),
      .gained_write  (gained_write[s]),
      .gained_new_i  (gained_new_i),
      .gained_new_q  (gained_new_q),
      .gain_write    (gain_write[s]),
      .gain_new_i    (gain_new_i),
      .gain_new_q    (gain_new_q),
      .delay_write   (delay_write[s]),
      .delay_new     (delay_new),
      .delay_rise    (delay_rise),
      .delay_fall    (delay_fall),
      .integ_new     (integ_new),
      .path          (path[s]),
      .enable        (enable[s]),
      .delay         (delay[s]),
      .delay_up      (delay_up[s]),
      .delay_down    (delay_down[s]),
      .integ         (integ[s]),
      .tap_i         (tap_i[s]),
      .tap_q         (tap_q[s]),
      .gained_i      (gained_i[s]),
      .gained_q      (gained_q[s]),
      .gain_i        (gain_i[s]),
      .gain_q        (gain_q[s]),
      .power         (power[s]),
      .power_z       (power_z[s]),
      .power_q       (power_q[s]),
      .power_line    (power_line[s]),
      .prompt_line_i (prompt_line_i[s]),
      .prompt_line_q (prompt_line_q[s]),
      .diff_line_i   (diff_line_i[s]),
      .diff_line_q   (diff_line_q[s]),
      .gained_line_i (gained_line_i[s]),
      .gained_line_q (gained_line_q[s])
    );
  end

  // HISTORY BANKS
  logic [7:0] pointer [4];
  logic [7:0] pointer_next [4];
  logic [8:0] count [4];
  logic [8:0] count_next [4];
  logic [31:0] bank_data [4];
  logic [1:0] read_request;
  logic [7:0] read_address [2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_request;
    logic [7:0] bank_address;

    assign bank_request = (read_request[0] && path[0] == 2'(b)) || (read_request[1] && path[1] == 2'(b));
    assign bank_address = (read_request[1] && path[1] == 2'(b)) ? read_address[1] : read_address[0];

    pimc_branch_bank u_bank (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .write_valid  (basis_valid_reg && basis_path_reg == 2'(b)),
      .write_data   (basis_data_reg),
      .read_request (bank_request),
      .read_address (bank_address),
      .pointer      (pointer[b]),
      .pointer_next (pointer_next[b]),
      .count        (count[b]),
      .count_next   (count_next[b]),
      .read_data    (bank_data[b])
    );
  end

  // The count is compared with D - 1, D and D + 1 ahead of the delay update, which lands on this
  // edge for source 1, so that only a select follows the loop filter. A load sets the refill count,
  // which keeps the source inactive, so the result at a load is not used and has no load terms.
  for (genvar s = 0; s < 2; s++) begin : g_eligible
    logic [8:0] bank_count;
    logic [2:0] covers;

    assign bank_count = count_next[path[s]];
    assign covers[0] = bank_count >= 9'(delay[s][23:16]) + 9'd3;
    assign covers[1] = bank_count >= 9'(delay[s][23:16]) + 9'd4;
    assign covers[2] = bank_count >= 9'(delay[s][23:16]) + 9'd5;
    assign eligible_next[s] = delay_up[s] ? covers[2] : delay_down[s] ? covers[0] : covers[1];
  end

  // WINDOWS
  logic [31:0] sample [2][5];

  for (genvar s = 0; s < 2; s++) begin : g_window
    pimc_branch_window #(
      .FIRST_SLOT     (s == 0 ? READ_SLOT_SOURCE0_FIRST : READ_SLOT_SOURCE1_FIRST),
      .SECOND_SLOT    (s == 0 ? READ_SLOT_SOURCE0_SECOND : READ_SLOT_SOURCE1_SECOND),
      .LATE_PHASE     (s == 0 ? LATE_PHASE_SOURCE0 : LATE_PHASE_SOURCE1),
      .OFFSET_AT_EDGE (s == 0)
    ) u_window (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .slot         (slot),
      .phase        (phase),
      .frame_edge   (frame_edge),
      .load_now     (load_now),
      .delay        (delay[s][23:15]),
      .pointer_next (pointer_next[path_next[s]]),
      .pointer      (pointer[path[s]]),
      .count        (count[path[s]]),
      .read_data    (bank_data[path[s]]),
      .read_request (read_request[s]),
      .read_address (read_address[s]),
      .sample       (sample[s])
    );
  end

  // FARROW
  pimc_branch_farrow u_farrow (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .slot       (slot),
    .slot_next  (slot_next),
    .sample0    (sample[0]),
    .sample1    (sample[1]),
    .mu0        (delay[0][15:4]),
    .mu1        (delay[1][15:4]),
    .aux_active (aux_active),
    .aux_a      (aux_a),
    .aux_b      (aux_b),
    .aux_negate (aux_negate),
    .lane_sum   (lane_sum),
    .lane_carry (lane_carry),
    .prompt_i   (prompt_i),
    .prompt_q   (prompt_q),
    .diff_i     (diff_i),
    .diff_q     (diff_q),
    .prompt_next_i (prompt_next_i),
    .prompt_next_q (prompt_next_q)
  );

  // FILTER ARRAY
  pimc_branch_array u_array (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .slot_next     (slot_next),
    .phase_next    (phase_next),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .gained_i      (gained_i),
    .gained_q      (gained_q),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .prompt_line_i (prompt_line_i),
    .prompt_line_q (prompt_line_q),
    .diff_line_i   (diff_line_i),
    .diff_line_q   (diff_line_q),
    .gained_line_i (gained_line_i),
    .gained_line_q (gained_line_q),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .diff_i        (diff_i),
    .diff_q        (diff_q),
    .error_i       (error_i),
    .error_q       (error_q),
    .error_next_i  (cancel_i),
    .error_next_q  (cancel_q),
    .prompt_next_i (prompt_next_i),
    .prompt_next_q (prompt_next_q),
    .gain_next_i   (gain_new_i),
    .gain_next_q   (gain_new_q),
    .shift_w       (shift_w),
    .replica_i     (replica_i),
    .replica_q     (replica_q),
    .output_i      (output_i),
    .output_q      (output_q),
    .slope_i       (slope_i),
    .slope_q       (slope_q),
    .gained_head_i (gained_head_i),
    .gained_head_q (gained_head_q),
    .tap_write     (tap_write),
    .tap_new_i     (tap_new_i),
    .tap_new_q     (tap_new_q),
    .gained_write  (gained_write),
    .gained_new_i  (gained_new_i),
    .gained_new_q  (gained_new_q)
  );

  // GAIN, DISCRIMINATOR AND POWERS
  pimc_branch_scalar u_scalar (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .slot_next    (slot_next),
    .phase        (phase),
    .phase_next   (phase_next),
    .error_i      (error_i),
    .error_q      (error_q),
    .output_i     (output_i),
    .output_q     (output_q),
    .slope_i      (slope_i),
    .slope_q      (slope_q),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .gain_i       (gain_i),
    .gain_q       (gain_q),
    .power        (power),
    .power_z      (power_z),
    .power_q      (power_q),
    .power_line   (power_line),
    .pmin_log2    (pmin_log2),
    .step_w       (step_w),
    .step_g       (step_g),
    .lane_sum     (lane_sum),
    .lane_carry   (lane_carry),
    .aux_active   (aux_active),
    .aux_negate   (aux_negate),
    .aux_a        (aux_a),
    .aux_b        (aux_b),
    .prompt_power (prompt_power),
    .output_power (output_power),
    .diff_power   (diff_power),
    .correlation  (correlation),
    .shift_w      (shift_w),
    .lead_diff    (lead_diff),
    .gain_write   (gain_write),
    .gain_new_i   (gain_new_i),
    .gain_new_q   (gain_new_q)
  );

  // DELAY LOOP
  pimc_branch_loop u_loop (
    .clk         (clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .correlation (correlation),
    .lead_diff   (lead_diff),
    .loop_kp     (loop_kp),
    .loop_ki     (loop_ki),
    .delay       (delay),
    .integ       (integ),
    .delay_write (delay_write),
    .delay_new   (delay_new),
    .delay_rise  (delay_rise),
    .delay_fall  (delay_fall),
    .integ_new   (integ_new)
  );

  // RESIDUAL
  function automatic logic signed [15:0] residual(input logic signed [15:0] rx, input logic signed [15:0] first, input logic signed [15:0] second);
    logic signed [17:0] value;
    value = 18'(rx) - 18'(first) - 18'(second);
    return (value > 18'sd32767) ? 16'sd32767 : (value < -18'sd32768) ? -16'sd32768 : 16'(value);
  endfunction

  assign cancel_i = residual($signed(rx_data_reg[31:16]), active[0] ? replica_i[0] : 16'sd0, active[1] ? replica_i[1] : 16'sd0);
  assign cancel_q = residual($signed(rx_data_reg[15:0]), active[0] ? replica_q[0] : 16'sd0, active[1] ? replica_q[1] : 16'sd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      error_i <= '0;
      error_q <= '0;
    end else begin
      res_valid <= rx_valid_reg;
      if (normal) begin
        res_data <= {cancel_i, cancel_q};
        error_i <= cancel_i;
        error_q <= cancel_q;
      end else if (rx_valid_reg) begin
        res_data <= rx_data_reg;
      end
    end
  end

  // READBACK
  function automatic logic [31:0] pair(input logic [17:2] value_i, input logic [17:2] value_q);
    return {value_i, value_q};
  endfunction

  logic [31:0] word;
  logic source_sel;
  logic [3:0] offset_sel;

  assign source_sel = rb_sel_reg[4];
  assign offset_sel = rb_sel_reg[3:0];

  always_comb begin
    word = '0;
    case (offset_sel)
      4'd0: word = {active[source_sel], 7'd0, delay[source_sel]};
      4'd1: word = pair(gain_i[source_sel][17:2], gain_q[source_sel][17:2]);
      4'd7: word = 32'(integ[source_sel]);
      4'd8: word = power[source_sel];
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          if (offset_sel == 4'(2 + k)) begin
            word = pair(tap_i[source_sel][k][17:2], tap_q[source_sel][k][17:2]);
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rb_data <= '0;
    end else begin
      rb_data <= word;
    end
  end

endmodule

`default_nettype wire
