source [file join [file dirname [info script]] scan_chain.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ORDER BY LOCATION
# One serpentine over the partition, cut into equal chains.
set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    lappend scan_flops $inst
  }
}
set flops [serpentine $block $scan_flops]
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 904 "Only $total scan flops for $chain_count chains"
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lrange $flops \
    [expr { $chain * $total / $chain_count }] [expr { ($chain + 1) * $total / $chain_count - 1 }]]
  set first_net [scan_input $block $chain "scan_in\[$chain\]"]
  set members [stitch_segment $block $chain $members $first_net "scan_out\[$chain\]" $report]
  puts "Scan: chain $chain has [llength $members] flops, from [lindex $members 0] to [lindex $members end]"
}
close $report
