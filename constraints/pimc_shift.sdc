set clk_period 40.0
set reg_clk_period 40.0
set scan_hold 1

source [file join [file dirname [info script]] pimc_flow.sdc]
