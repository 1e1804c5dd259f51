read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# GATED REGISTERS
# The ideal clock carries the gates' pin uncertainty on to every register
# behind them. Count those registers, then give them the clock's own value.
set gated 0
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]] {
    if { [get_property $pin direction] eq "input" } {
      incr gated
    }
  }
}
puts "gated register clock pins $gated"
report_worst_slack -max -digits 3
report_tns -digits 3

set_clock_uncertainty -setup 0.22 [all_registers -clock_pins]
set_clock_uncertainty -setup 0.32 [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == CLK"]
puts "with the clock's own uncertainty at the gated registers"
report_worst_slack -max -digits 3
report_tns -digits 3
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "failing endpoints [llength $failing]"
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 -format end
