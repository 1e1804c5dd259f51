# JUDGE AN ECO PASS AS SIGN-OFF DOES
# One corner and one mode in a session, with the pass's extracted parasitics:
# with both corners loaded, nets that the ECO creates have no parasitics and
# a clock's latency can mix the corners (run t12: u_adc/ctrl[2] read +0.451 ns
# in the ECO's session and +0.005 ns alone).
#   JUDGE_LIBS, JUDGE_SPEF, JUDGE_DB, JUDGE_SDC, JUDGE_NAME
foreach lib $::env(JUDGE_LIBS) {
  read_liberty $lib
}
read_db $::env(JUDGE_DB)
read_spef $::env(JUDGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

# ELECTRICAL
# Antenna diodes count as loads in the fanout report; sign-off leaves them out.
proc violators { check } {
  utl::redirectStringBegin
  report_check_types -$check -violators
  set report [utl::redirectStringEnd]
  return [regexp -all {\(VIOLATED\)} $report]
}
set slew [violators max_slew]
set cap [violators max_capacitance]

# PARASITICS
# Drivers whose wire the extraction reads in pieces (see eco.tcl, open wires).
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
if { ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial] } {
  error "judge: no count of partly annotated drivers in: $annotation"
}

puts [format "JUDGE %s setup %.4f %d hold %.4f %d slew %d cap %d partial %d" $::env(JUDGE_NAME) \
  [expr { $setup * 1e9 }] $setup_ends [expr { $hold * 1e9 }] $hold_ends $slew $cap $partial]
