// Constants of the top level: register map, waits and decimator taps.
`default_nettype none

package pimc_top_pkg;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE   = 32'h50494D43;
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h001;
  localparam logic [11:0] ADDR_ADC_CTRL = 12'h002;
  localparam logic [11:0] ADDR_NCO_FCW  = 12'h004;  // 0x004 + p
  localparam logic [11:0] ADDR_BRANCH   = 12'h010;  // 0x010 + 4b + {SRC_CFG, LIVE, LOAD}
  localparam logic [11:0] ADDR_RB       = 12'h100;  // 0x100 + 32b + s

  localparam logic [31:0] LIVE_RESET = 32'h00044A23;
  localparam logic [31:0] SRC_CFG_MASK = 32'h07FF07FF;
  localparam logic [31:0] LIVE_MASK = 32'h000FFFFF;

  // ACKNOWLEDGE WAITS
  localparam int RB_WAIT   = 3;   // rb_sel register and the partition's two registers
  localparam int LOAD_WAIT = 20;  // cycles from the cfg_load pulse to the acknowledge

  // DECIMATOR
  localparam int DECIMATOR_SHIFT = 13;
  localparam logic signed [12:0] TAP_CENTRE = 13'sd2731;

  // Pair j joins tap 3j of the completing phase with tap 22 - 3j of the middle phase.
  localparam logic signed [12:0] TAP_PAIR [8] = '{
    -13'sd22, 13'sd101, -13'sd313, 13'sd1073, 13'sd2212, -13'sd430, 13'sd137, -13'sd33
  };

endpackage

`default_nettype wire
