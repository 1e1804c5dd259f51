source [file join $::env(TOP_FLOW) adc_strip.tcl]
source [file join $::env(TOP_FLOW) scan_stitch.tcl]
source [file join [file dirname [info script]] .. scripts spares.tcl]

# SPARES
# A grid over the centre column north of the ADC halo, the only logic area of
# the top, with the ADC register strip and 12 um above it kept free. The
# partitions and their channels lie beside the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_west 0
set column_east [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pimc_branch" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= [$core xMax] / 2 } {
    set column_west [expr { max($column_west, [$box xMax]) }]
  } else {
    set column_east [expr { min($column_east, [$box xMin]) }]
  }
}
set strip_top 0
set adc_top [[[adc_instance] getBBox] yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMin] >= $adc_top } {
    set strip_top [expr { max($strip_top, [$box yMax]) }]
  }
}
if { $strip_top == 0 } {
  utl::error FLW 831 "spares: the ADC register strip's blockage is missing"
}
set region [list [expr { $column_west / double($dbu) }] [expr { $adc_top / double($dbu) + $::env(TOP_ADC_HALO) }] \
  [expr { $column_east / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
set keepouts [list [list [lindex $region 0] [lindex $region 1] [lindex $region 2] [expr { $strip_top / double($dbu) + 12 }]]]
spare_place $region $::env(TOP_SPARE_PITCH) $keepouts $::env(TOP_SPARE_CLUSTERS) \
  [[$block findBTerm clk] getNet]
