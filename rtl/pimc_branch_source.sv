// Adaptive state of one source: delay, loop integrator, taps, gain, powers and delay lines.
`default_nettype none

module pimc_branch_source
  import pimc_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  // load and live fields
  input  wire                      load_now,
  input  wire  [10:0]              load_field,
  input  wire  [4:0]               pmin_next,
  input  wire                      freeze,
  input  wire                      active,
  input  wire                      commit,          // phase of the delay line shift
  input  wire                      power_update,    // phase of the power updates

  // forward pass heads and squares
  input  wire  signed [15:0]       prompt_i,
  input  wire  signed [15:0]       prompt_q,
  input  wire  signed [15:0]       diff_i,
  input  wire  signed [15:0]       diff_q,
  input  wire  signed [17:0]       gained_head_i,
  input  wire  signed [17:0]       gained_head_q,
  input  wire  [31:0]              prompt_power,
  input  wire  [31:0]              output_power,
  input  wire  [31:0]              diff_power,

  // writes from the update units
  input  wire                      tap_write,
  input  wire  signed [17:0]       tap_new_i [TAPS],
  input  wire  signed [17:0]       tap_new_q [TAPS],
  input  wire                      gained_write,
  input  wire  signed [17:0]       gained_new_i [TAPS],
  input  wire  signed [17:0]       gained_new_q [TAPS],
  input  wire                      gain_write,
  input  wire  signed [17:0]       gain_new_i,
  input  wire  signed [17:0]       gain_new_q,
  input  wire                      delay_write,
  input  wire  [23:0]              delay_new,
  input  wire                      delay_rise,
  input  wire                      delay_fall,
  input  wire  signed [16:0]       integ_new,

  // state
  output logic [1:0]               path,
  output logic                     enable,
  output logic [23:0]              delay,
  output logic                     delay_up,        // integer delay rises at this edge, loads aside
  output logic                     delay_down,
  output logic signed [16:0]       integ,
  output logic signed [17:0]       tap_i [TAPS],
  output logic signed [17:0]       tap_q [TAPS],
  output logic signed [17:0]       gained_i [TAPS],
  output logic signed [17:0]       gained_q [TAPS],
  output logic signed [17:0]       gain_i,
  output logic signed [17:0]       gain_q,
  output logic [31:0]              power,
  output logic [31:0]              power_z,
  output logic [31:0]              power_q,
  output logic [31:0]              power_line [TAPS-1],
  output logic signed [15:0]       prompt_line_i [TAPS-1],
  output logic signed [15:0]       prompt_line_q [TAPS-1],
  output logic signed [15:0]       diff_line_i [TAPS-1],
  output logic signed [15:0]       diff_line_q [TAPS-1],
  output logic signed [17:0]       gained_line_i [TAPS-1],
  output logic signed [17:0]       gained_line_q [TAPS-1]
);

  logic adapt;
  logic [7:0] load_delay;

  assign adapt = active && !freeze;

  // current + ((sample - current) >>> 4), written as one three-input sum: the floor of the shifted
  // difference is sample/16 - current/16, less one where the low nibble of sample is below current's.
  function automatic logic [31:0] average(input logic [31:0] current, input logic [31:0] sample);
    return current + ~32'(current[31:4]) + 32'(sample[31:4]) + 32'(sample[3:0] >= current[3:0]);
  endfunction

  // LOAD FIELDS
  assign load_delay = (load_field[7:0] < 8'd16) ? 8'd16 : (load_field[7:0] > 8'd240) ? 8'd240 : load_field[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path <= '0;
      enable <= 1'b0;
    end else if (load_now) begin
      path <= load_field[9:8];
      enable <= load_field[10];
    end
  end

  // DELAY AND INTEGRATOR
  logic delay_clock;
  logic delay_enable;

  assign delay_enable = load_now || (delay_write && adapt);
  assign delay_up = delay_write && adapt && delay_rise;
  assign delay_down = delay_write && adapt && delay_fall;

  pimc_icg u_icg_delay (
    .clk     (clk),
    .enable  (delay_enable),
    .scan_en (scan_en),
    .gclk    (delay_clock)
  );

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      delay <= {8'd16, 16'd0};
      integ <= '0;
    end else if (load_now) begin
      delay <= {load_delay, 16'd0};
      integ <= '0;
    end else begin
      delay <= delay_new;
      integ <= integ_new;
    end
  end

  // TAPS
  logic tap_clock;
  logic tap_enable;

  assign tap_enable = load_now || (tap_write && adapt);

  pimc_icg u_icg_taps (
    .clk     (clk),
    .enable  (tap_enable),
    .scan_en (scan_en),
    .gclk    (tap_clock)
  );

  always_ff @(posedge tap_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '{default: '0};
      tap_q <= '{default: '0};
    end else if (load_now) begin
      tap_i <= '{default: '0};
      tap_q <= '{default: '0};
    end else begin
      tap_i <= tap_new_i;
      tap_q <= tap_new_q;
    end
  end

  // GAINED TAPS
  logic gained_clock;
  logic gained_enable;

  assign gained_enable = load_now || (gained_write && adapt);

  pimc_icg u_icg_gained (
    .clk     (clk),
    .enable  (gained_enable),
    .scan_en (scan_en),
    .gclk    (gained_clock)
  );

  always_ff @(posedge gained_clock or negedge rst_n) begin
    if (!rst_n) begin
      gained_i <= '{default: '0};
      gained_q <= '{default: '0};
    end else if (load_now) begin
      gained_i <= '{default: '0};
      gained_q <= '{default: '0};
    end else begin
      gained_i <= gained_new_i;
      gained_q <= gained_new_q;
    end
  end

  // GAIN
  logic gain_clock;
  logic gain_enable;

  assign gain_enable = load_now || (gain_write && adapt);

  pimc_icg u_icg_gain (
    .clk     (clk),
    .enable  (gain_enable),
    .scan_en (scan_en),
    .gclk    (gain_clock)
  );

  always_ff @(posedge gain_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= GAIN_ONE;
      gain_q <= '0;
    end else if (load_now) begin
      gain_i <= GAIN_ONE;
      gain_q <= '0;
    end else begin
      gain_i <= gain_new_i;
      gain_q <= gain_new_q;
    end
  end

  // POWER ESTIMATES
  logic power_clock;
  logic power_enable;

  assign power_enable = load_now || (power_update && adapt);

  pimc_icg u_icg_power (
    .clk     (clk),
    .enable  (power_enable),
    .scan_en (scan_en),
    .gclk    (power_clock)
  );

  always_ff @(posedge power_clock or negedge rst_n) begin
    if (!rst_n) begin
      power <= POWER_RESET;
      power_z <= '0;
      power_q <= '0;
    end else if (load_now) begin
      power <= 32'd1 << pmin_next;
      power_z <= '0;
      power_q <= '0;
    end else begin
      power <= average(power, prompt_power);
      power_z <= average(power_z, output_power);
      power_q <= average(power_q, diff_power);
    end
  end

  // DELAY LINES
  logic line_clock;
  logic line_enable;

  assign line_enable = load_now || (commit && active);

  pimc_icg u_icg_lines (
    .clk     (clk),
    .enable  (line_enable),
    .scan_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      prompt_line_i <= '{default: '0};
      prompt_line_q <= '{default: '0};
      diff_line_i <= '{default: '0};
      diff_line_q <= '{default: '0};
      gained_line_i <= '{default: '0};
      gained_line_q <= '{default: '0};
      power_line <= '{default: '0};
    end else if (load_now) begin
      prompt_line_i <= '{default: '0};
      prompt_line_q <= '{default: '0};
      diff_line_i <= '{default: '0};
      diff_line_q <= '{default: '0};
      gained_line_i <= '{default: '0};
      gained_line_q <= '{default: '0};
      power_line <= '{default: '0};
    end else begin
      prompt_line_i[0] <= prompt_i;
      prompt_line_q[0] <= prompt_q;
      diff_line_i[0] <= diff_i;
      diff_line_q[0] <= diff_q;
      gained_line_i[0] <= gained_head_i;
      gained_line_q[0] <= gained_head_q;
      power_line[0] <= prompt_power;
      for (int k = 1; k < TAPS - 1; k++) begin
        power_line[k] <= power_line[k-1];
        prompt_line_i[k] <= prompt_line_i[k-1];
        prompt_line_q[k] <= prompt_line_q[k-1];
        diff_line_i[k] <= diff_line_i[k-1];
        diff_line_q[k] <= diff_line_q[k-1];
        gained_line_i[k] <= gained_line_i[k-1];
        gained_line_q[k] <= gained_line_q[k-1];
      end
    end
  end

endmodule

`default_nettype wire
