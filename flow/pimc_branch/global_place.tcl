source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
source [file join [file dirname [info script]] .. scripts spares.tcl]

# SPARES
# A grid over the core, clear of the SRAM halos and of the pin band along the
# east edge. The keep-outs are 12 um wider than those, so that a cluster
# (about 25 x 8 um) legalizes outside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set region [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
  [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]

set halo [expr { $::env(BRANCH_SRAM_HALO) + 12 }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] / double($dbu) - $halo }] [expr { [$box yMin] / double($dbu) - $halo }] \
      [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]]
  }
}
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
lappend keepouts [list [expr { $die_right - $::env(BRANCH_SPARE_PIN_BAND) - 12 }] \
  [expr { $die_top - $::env(BRANCH_PIN_SPAN) }] $die_right $die_top]

spare_place $region $::env(BRANCH_SPARE_PITCH) $keepouts $::env(BRANCH_SPARE_CLUSTERS) \
  [[$block findBTerm clk] getNet]
