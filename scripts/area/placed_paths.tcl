read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "failing endpoints [llength $failing]"

# WORST ENDPOINTS
# One path for each endpoint, so a wide register shows once per bit.
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
  expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 }
}}} $paths] 0 9]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      incr cells
    }
  }
  puts [format "END %7.3f %3d  %s  <-  %s" [get_property $path slack] $cells $end $start]
}

# WORST PATHS IN FULL
report_checks -path_delay max -path_group clk -group_path_count $::env(PATHS_FULL) -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
