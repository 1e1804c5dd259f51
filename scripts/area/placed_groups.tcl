read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(GROUPS_DB)
read_sdc $::env(GROUPS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3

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
