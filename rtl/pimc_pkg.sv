// Shared constants of the canceller.
package pimc_pkg;

  // BRANCH PARTITION
  localparam int TAPS = 2;                        // NLMS taps per replica, 2 to 5
  localparam int SLOTS = 18;
  localparam int RESIDUAL_SLOT = 10;
  localparam int REFILL_FRAMES = 4;
  localparam int WINDOW = 7;
  localparam int PHASES = 8;
  localparam logic [23:0] DELAY_MIN = 24'h10_0000;
  localparam logic [23:0] DELAY_MAX = 24'hF0_FFFF;
  localparam logic signed [17:0] GAIN_ONE = 18'sd16384;
  localparam logic [31:0] POWER_RESET = 32'd256;

  // Request slots of the history reads, counted as the cycle in which the address register loads.
  localparam int READ_SLOT_SOURCE0_FIRST = 3;
  localparam int READ_SLOT_SOURCE1_FIRST = 4;
  localparam int READ_SLOT_SOURCE0_SECOND = 5;
  localparam int READ_SLOT_SOURCE1_SECOND = 6;
  localparam int LATE_PHASE_SOURCE0 = 3;
  localparam int LATE_PHASE_SOURCE1 = 4;

  // TOP LEVEL

endpackage
