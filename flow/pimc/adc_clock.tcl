# ADC CLOCK SUB-TREE
# The ADC's clk pin and its 121 interface flops get a balanced tree of their
# own: a branch point at the clk pin's x position, a trunk along the north
# side of the halo and 16 leaves of at most 8 sinks, with the clk pin on a
# leaf, so every sink is four buffers below the main tree. The tree builder
# then gets every other clock net in -clk_nets and leaves this one alone.
source [file join $::env(TOP_FLOW) adc_registers.tcl]

set block [ord::get_db_block]
set adc [adc_instance]
lassign [adc_interface_registers] capture control

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins [$iterm getInst] $iterm
}

# Sinks as {x y pin}, west to east.
set sinks {}
foreach inst [concat $capture $control] {
  set iterm [dict get $clock_pins $inst]
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $x $y [$iterm getName]]
}
set adc_clk [$adc findITerm clk]
lassign [$adc_clk getAvgXY] found adc_clk_x adc_clk_y
lappend sinks [list $adc_clk_x $adc_clk_y [$adc getName]/clk]
set sinks [lsort -real -index 0 $sinks]

set root_net [$adc_clk getNet]
foreach sink $sinks {
  set net [[$block findITerm [lindex $sink 2]] getNet]
  if { $net != $root_net } {
    utl::error FLW 830 "[lindex $sink 2] is on [$net getName], not on the ADC's clock net [$root_net getName]"
  }
}

# One buffer over each group of loads, at the centre of the loads. The tool
# appends a number to the name given.
set ::adc_clock_buffers {}
proc buffer_loads { loads cell name } {
  set x 0.0
  set y 0.0
  set pins {}
  foreach load $loads {
    lassign $load load_x load_y pin
    set x [expr { $x + $load_x }]
    set y [expr { $y + $load_y }]
    lappend pins [get_pins $pin]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr { $x / [llength $loads] / $dbu }]
  set y [expr { $y / [llength $loads] / $dbu }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  lappend ::adc_clock_buffers $inst
  lassign [[$inst findITerm A] getAvgXY] found pin_x pin_y
  return [list $pin_x $pin_y [$inst getName]/A]
}

# Leaves: the sinks in 16 runs of nearly equal count along x.
set leaf_count 16
set leaves {}
set first 0
for { set leaf 0 } { $leaf < $leaf_count } { incr leaf } {
  set last [expr { ($leaf + 1) * [llength $sinks] / $leaf_count - 1 }]
  lappend leaves [buffer_loads [lrange $sinks $first $last] sg13g2_buf_4 adc_clk_leaf$leaf]
  set first [expr { $last + 1 }]
}

# Trunk: 4 quarter buffers over 4 leaves each, 2 halves, one branch point.
set quarters {}
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  lappend quarters [buffer_loads [lrange $leaves [expr { 4 * $quarter }] [expr { 4 * $quarter + 3 }]] \
    sg13g2_buf_8 adc_clk_quarter$quarter]
}
set halves [list \
  [buffer_loads [lrange $quarters 0 1] sg13g2_buf_8 adc_clk_half0] \
  [buffer_loads [lrange $quarters 2 3] sg13g2_buf_8 adc_clk_half1]]
set branch [buffer_loads $halves sg13g2_buf_8 adc_clk_branch]

# The branch point sits at the clk pin's x position, and the trunk buffers
# on the trunk line just north of the register strip.
set trunk_buffers [lrange $::adc_clock_buffers $leaf_count end]
set halo [expr { round($::env(TOP_ADC_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
set halo_top [expr { [[$adc getBBox] yMax] + $halo }]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [[$blockage getBBox] yMin] >= $halo_top } {
    set strip [$blockage getBBox]
  }
}
set trunk_y [expr { [$strip yMax] + [[[lindex [$block getRows] 0] getSite] getHeight] / 2 }]
foreach inst $trunk_buffers {
  lassign [$inst getLocation] x y
  $inst setLocation $x $trunk_y
}
[lindex $trunk_buffers end] setLocation $adc_clk_x $trunk_y

# The tree builder skips a clock net that already holds a buffer made by a
# tool (CTS-0105), so these are marked as netlist cells.
foreach inst $::adc_clock_buffers {
  $inst setSourceType NETLIST
}
puts "ADC clock: [llength $sinks] sinks under $leaf_count leaves, 4 quarters, 2 halves and one branch point"

# PARTITION CLOCK SPLIT
# The partitions' clk pins keep the clock port's net; the rest, the ADC's
# branch point too, goes behind clk_core (clock_align.tcl).
source [file join $::env(TOP_FLOW) clock_align.tcl]
set ::clock_core [split_partition_clock]

# OTHER CLOCK NETS
# From each clock port through buffers, inverters and clock gates, but not
# into the ADC's sub-tree.
proc clock_nets_below { net skip } {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] in $skip || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp|clkbuf|clkinv)} $master] } {
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        lappend found {*}[clock_nets_below [$out getNet] $skip]
      }
    }
  }
  return $found
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend clock_nets {*}[clock_nets_below $net [list [[lindex $trunk_buffers end] getName]]]
  }
}
set names {}
foreach net $clock_nets {
  lappend names [$net getName]
}
set names [lsort -unique -dictionary $names]
puts "ADC clock: the tree builder gets [llength $names] clock nets: [join $names " "]"

# CTS_ARGS replaces the flow's own flags, so they are repeated here. The
# tool splits -clk_nets at spaces itself, so the names go in as one string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $names " "]]
