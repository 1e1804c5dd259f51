set clk_period 7.2338
set reg_clk_period 20.0
set scan_hold 0

source [file join [file dirname [info script]] pimc_flow.sdc]
