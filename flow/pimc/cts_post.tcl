# CLOCK FANOUT
# The tree builder can leave a clock buffer driving more loads than the
# library's fanout limit of 8 (16 leaf buffers on two of the decimators' gated
# clocks). Such a net gets one more level of buffers, each over at most 8 of
# its loads in order along x, so its own sinks stay balanced.
set block [ord::get_db_block]
set fanout_limit 8
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x [$iterm getName]]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for { set group 0 } { $group < $groups } { incr group } {
    set first [expr { $group * [llength $loads] / $groups }]
    set last [expr { ($group + 1) * [llength $loads] / $groups - 1 }]
    set pins {}
    set x 0.0
    foreach load [lrange $loads $first $last] {
      set pin [lindex $load 1]
      lappend pins [get_pins $pin]
      lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y $pin_y
    }
    set x [expr { $x / ($last - $first + 1) / $dbu }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x [expr { $y / $dbu }]] \
      -buffer_name clkfan_buf -net_name clkfan_net
  }
  puts "Clock fanout: [$net getName] split into $groups groups"
}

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
