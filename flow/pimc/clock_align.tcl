# PARTITION CLOCK ALIGNMENT
# The partitions' budgets count from the mean clock arrival at their
# registers, which sit the partition's own insertion delay (about 2 ns at the
# slow corner) inside its clk pin. A tree that balances the partitions' clk
# pins with the top's registers clocks the top about 1.3 ns before the
# partitions (runs t14 to t18), so the top launches into them and captures
# from them early. Here the partitions' clk pins keep the clock port's net to
# themselves, everything else on it moves behind one buffer (clk_core) before
# the tree is built, and after the tree a chain of buffers ahead of clk_core
# delays the top's registers, the clock gates and the ADC's sub-tree together
# until their mean arrival meets the partitions' reference at the slow corner.

# The mean clock arrival at the registers, as the SDCs' port budgets take it.
source /opt/signoff/sdc.tcl

proc partition_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "pimc_branch" } {
      lappend found [$inst findITerm clk]
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 840 "no pimc_branch instance to align the clock with"
  }
  return $found
}

# Before the tree: every load of the clk port's net other than the partitions'
# clk pins moves behind clk_core, placed at the loads' centre.
proc split_partition_clock {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  set partition_pins [partition_clock_iterms]
  foreach iterm $partition_pins {
    if { [$iterm getNet] != $net } {
      utl::error FLW 841 "[$iterm getName] is not on the clk port's net [$net getName]"
    }
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || $iterm in $partition_pins } {
      continue
    }
    lappend pins [get_pins [$iterm getName]]
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr { $x + $load_x }]
    set y [expr { $y + $load_y }]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr { $x / [llength $pins] / $dbu }]
  set y [expr { $y / [llength $pins] / $dbu }]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
    -buffer_name clk_core_buf -net_name clk_core_net]
  set inst [sta::sta_to_db_inst $buffer]
  # The tree builder skips a clock net that already holds a buffer made by a
  # tool (CTS-0105).
  $inst setSourceType NETLIST
  puts "Clock alignment: [llength $pins] loads behind [$inst getName] at ([format %.1f $x], [format %.1f $y]) um, [llength $partition_pins] partition clk pins on [$net getName]"
  return [$inst getName]
}

# The reference latency that the partition's views give at one corner.
proc partition_reference_latency { corner } {
  set path $::env(PIMC_BRANCH_VIEWS)/pimc_branch_$corner.clock
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if { ![regexp {^reference_latency_ns (\S+)$} $text -> latency] || ![string is double -strict $latency] } {
    utl::error FLW 842 "$path: unparsed reference latency: $text"
  }
  return $latency
}

# Mean of the early and late clock arrival at a pin at one corner, in ns.
proc pin_clock_arrival { pin corner } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $times clk $corner] } {
    utl::error FLW 843 "$pin has no rising clk arrival at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Top registers and partitions' reference at one corner: {top partitions}.
proc clock_alignment_figures { corner } {
  set top [mean_clock_arrival clk $corner]
  set sum 0.0
  set pins [partition_clock_iterms]
  foreach iterm $pins {
    set sum [expr { $sum + [pin_clock_arrival [$iterm getName] $corner] }]
  }
  return [list $top [expr { $sum / [llength $pins] + [partition_reference_latency $corner] }]]
}

# After the tree: buffers ahead of clk_core, one at a time, while the gap at
# the slow corner is more than half of what the last stage took off.
proc align_partition_clocks { core_name } {
  set block [ord::get_db_block]
  set core [$block findInst $core_name]
  if { $core == "NULL" } {
    utl::error FLW 844 "no clock buffer $core_name"
  }
  lassign [$core getLocation] core_x core_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set first $core_name
  set stages 0
  set step 0.05
  while { 1 } {
    lassign [clock_alignment_figures slow] top partitions
    set gap [expr { $partitions - $top }]
    puts [format "Clock alignment: %d stages, top registers %.3f ns, partitions' reference %.3f ns at slow" \
      $stages $top $partitions]
    if { $stages > 0 } {
      set step [expr { $last_gap - $gap }]
      if { $step < 0.005 } {
        utl::error FLW 845 "a stage moved the top's registers by [format %.3f $step] ns"
      }
    }
    if { $gap < $step / 2 } {
      break
    }
    if { $stages >= 60 } {
      utl::error FLW 846 "60 stages leave the top's registers [format %.3f $gap] ns before the partitions"
    }
    # Each stage goes in ahead of the last, one row further north of clk_core.
    set x [expr { double($core_x) / $dbu }]
    set y [expr { double($core_y + ($stages + 1) * $row_height) / $dbu }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $first/A] \
      -location [list $x $y] -buffer_name clk_align_buf -net_name clk_align_net]
    set first [[sta::sta_to_db_inst $buffer] getName]
    incr stages
    set last_gap $gap
    estimate_parasitics -placement
  }
  lassign [clock_alignment_figures fast] top partitions
  puts [format "Clock alignment: %d stages ahead of %s; at fast, top registers %.3f ns, partitions' reference %.3f ns" \
    $stages $core_name $top $partitions]
}
