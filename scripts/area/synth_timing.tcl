set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(TIMING_NETLIST)
link_design pimc_branch
read_sdc constraints/pimc_branch_flow.sdc

report_worst_slack -max -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3

# WORST SLACK BY REGISTER GROUP
set groups [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match */D $name]} {
    continue
  }
  regsub {\$_.*$} $name {} group
  regsub {(\\?\[[0-9]+\\?\])+$} $group {} group
  regsub -all {\\?\[[0-9]\\?\]} $group {[*]} group
  set slack [get_property $pin slack_max]
  if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
    dict set groups $group $slack
  }
}
foreach {group slack} [lsort -stride 2 -index 1 -real $groups] {
  puts [format "GROUP %8.3f  %s" $slack $group]
}

# CLOCK GATE ENABLES
foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == GATE" *] {
  puts [format "GATE %8.3f  %s" [get_property $pin slack_max] [get_full_name $pin]]
}
