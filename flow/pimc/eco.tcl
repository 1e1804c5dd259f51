# HOLD ECO ON THE ROUTED TOP
# Hold buffers go in with the extracted parasitics of both corners, and the
# touched nets are routed again on the routed database.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(BRANCH_VIEWS)
set adc $::env(ADC_VIEWS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/pimc_branch_slow.lib
read_liberty -corner slow $adc/quad_rx_adc_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/pimc_branch_fast.lib
read_liberty -corner fast $adc/quad_rx_adc_fast.lib
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

read_spef -corner slow $::env(SPEF_DIR)/pimc_slow.spef
read_spef -corner fast $::env(SPEF_DIR)/pimc_fast.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

# REPAIR
# Cells already in place are locked, so only new and resized cells move, and
# only their nets lose their wires.
set block [ord::get_db_block]
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
    $inst setPlacementStatus LOCKED
  }
}
set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose
# The resizer's own estimate serves for slew and capacitance; it cannot build
# trees from the routed database's global routes.
estimate_parasitics -placement
repair_design -cap_margin 10 -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if { [dict exists $placed $name] } {
    lassign [dict get $placed $name] master x y
    lassign [$inst getLocation] now_x now_y
    set changed [expr { $master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y }]
    $inst setPlacementStatus PLACED
  }
  if { $changed } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets routed again"

# The new buffers' inputs sit on long nets, which break antenna rules.
repair_antennas -iterations 5
check_placement -verbose

# ROUTE AND FILL
set_thread_count $::env(ECO_THREADS)
# The router can stop on a pin without an access point on a net that kept its
# wires. That instance's nets lose their wires too, and the route is run again.
for { set attempt 0 } { 1 } { incr attempt } {
  utl::redirectStringBegin
  set failed [catch { detailed_route -verbose 1 } message]
  set output [utl::redirectStringEnd]
  puts $output
  if { !$failed } {
    break
  }
  if { $attempt >= 3 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $output -> name] } {
    error $message
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error $message
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: pin of $name without access, its nets routed again"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
global_connect
write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)
