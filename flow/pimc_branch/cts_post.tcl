source [file join [file dirname [info script]] .. scripts clock_fanout.tcl]

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean clock arrival at the registers,
# which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PIMC_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# PIMC_TREE_ONLY builds the tree without repair, for early abstracts of the
# partition that give the top its clock insertion delay.
if { ![info exists ::env(PIMC_TREE_ONLY)] } {
  # The filter array's second stage (a carry-save sum, the 40-bit adder and the
  # saturation) is about 1 ns longer than the period allows once placed (run
  # b3), while most of the registers that it feeds start paths with more than
  # that to spare. Those registers are clocked later, by up to twelve buffers,
  # until their input has 0.3 ns or the slack of their own paths is within
  # 0.3 ns (about two buffers) of their input's. Routing takes about as much
  # from both sides (run b3: 0.6 ns at global routing).
  source [file join [file dirname [info script]] .. scripts useful_skew.tcl]
  useful_skew 12 0.3 0.3 sg13g2_buf_4
  read_sdc $::env(PIMC_FLOW_SDC)
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min

  set ::env(TNS_END_PERCENT) 100
  repair_timing_helper -setup
  source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
