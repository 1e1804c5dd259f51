read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TREE_DB)
read_sdc $::env(TREE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { $::env(TREE_PARASITICS) eq "global_routing" } {
  # The database holds the guides, not the router's state, so route again.
  global_route -allow_congestion
}
estimate_parasitics -$::env(TREE_PARASITICS)

# SETUP
report_worst_slack -max -digits 3
report_tns -digits 3
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "failing setup endpoints [llength $failing]"

# HOLD, SLOW CORNER
report_worst_slack -min -digits 3
set failing [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "failing hold endpoints [llength $failing]"
report_clock_skew -digits 3

# WORST ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 9] {
  set cells 0
  foreach point [get_property $path points] {
    if { [get_property [get_property $point pin] direction] eq "output" } {
      incr cells
    }
  }
  puts [format "END %7.3f %3d  %s  <-  %s" [get_property $path slack] $cells \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay max -path_group clk -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

# CELLS BY MASTER
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  if { [regexp {buf|dlygate|inv|tie|slgcp} $master] } {
    puts "MASTER $master [dict get $masters $master]"
  }
}
