source [file join [file dirname [info script]] .. scripts clock_fanout.tcl]

# PARTITION CLOCK ALIGNMENT
# After the fanout split, which adds a level on two gated clocks.
source [file join [file dirname [info script]] clock_align.tcl]
align_partition_clocks $::clock_core

# REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival of the built tree, so the
# SDC is read again before repair.
set ::clock_tree_built 1
source $::env(PIMC_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# Hold buffers are weak delay cells, and one on a net broadcast to the four
# partitions drove 440 fF, so slew and capacitance are repaired once more.
repair_design_helper
detailed_placement
check_placement -verbose
