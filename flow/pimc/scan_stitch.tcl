source [file join $::env(TOP_FLOW) .. scripts scan_chain.tcl]

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's clock is traced back through buffers and clock gates to its port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "NULL" } {
      return none
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $master
    }
  }
  return none
}

set main_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { $clock eq "clk" } {
    lappend main_flops $inst
  } elseif { $clock eq "reg_clk" } {
    lappend register_flops $inst
  } else {
    utl::error FLW 906 "Scan flop [$inst getName] is clocked from $clock"
  }
}

# CLK CHAINS
# The top's clk flops extend chains 0 to 3 from the last partition's scan
# outputs to the scan_out ports, cut from one serpentine.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set flops [serpentine $block $main_flops]
set total [llength $flops]
if { $total < 4 } {
  utl::error FLW 904 "Only $total clk scan flops for four chains"
}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set members [lrange $flops [expr { $chain * $total / 4 }] [expr { ($chain + 1) * $total / 4 - 1 }]]
  set first_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set members [stitch_segment $block $chain $members $first_net "scan_out\[$chain\]" $report]
  puts "Scan: chain $chain has [llength $members] top flops after the partitions, ending on [lindex $members end]"
}

# REG_CLK CHAIN
set flops [serpentine $block $register_flops]
if { [llength $flops] == 0 } {
  utl::error FLW 904 "No reg_clk scan flops for chain 4"
}
set first_net [scan_input $block 4 "scan_in\[4\]"]
set members [stitch_segment $block 4 $flops $first_net "scan_out\[4\]" $report]
puts "Scan: chain 4 has [llength $members] flops on reg_clk, ending on [lindex $members end]"
close $report
