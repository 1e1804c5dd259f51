# SETUP REPAIR AT PLACEMENT
# Sourced after the placement's repair_design (POST_RESIZE_TCL), so that
# detailed placement legalizes what it changes. The flow repairs setup only
# after the clock tree otherwise, and the partition's placed slack was what
# the operand selects of the Farrow lanes left (run n1: -0.88 ns on 114
# endpoints, cells of drive 1 on wires across the partition). Setup repair
# buffers, sizes and swaps pins with the flow's setup margin; the rebuffer
# chains that it can string on side paths are then taken out (they grew by
# about 1.1 ns once legalized, run p3), and a second pass repairs without
# buffering (run p5: -0.80 ns to +0.05 ns, -0.03 ns after legalization).
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(PIMC_PLACE_SETUP_MARGIN) -max_passes 1000
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing -setup -setup_margin $::env(PIMC_PLACE_SETUP_MARGIN) -max_passes 1000 -skip_buffering
report_worst_slack -max
