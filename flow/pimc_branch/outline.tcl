# OUTLINE FROM THE PLANNED AREA
# The spare clusters and their clock gate, which global_place.tcl adds, count
# with the cells.
source [file join [file dirname [info script]] .. scripts spares.tcl]
set spare_area [expr { $::env(BRANCH_SPARE_CLUSTERS) * [spare_cluster_area] + [spare_gate_area] }]
set cell_area [expr { $::env(BRANCH_CELL_AREA) + $spare_area }]
set target_util $::env(BRANCH_UTIL)
set aspect $::env(BRANCH_ASPECT)
set space_y $::env(BRANCH_CORE_SPACE)
set space_x [expr { ceil($space_y / 0.48) * 0.48 }]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set sram_area 0.0
set sram_count 0
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
    incr sram_count
  } else {
    set synth_area [expr { $synth_area + $area }]
  }
}

# The die is exactly 3:2, so the core is solved for with the margins.
set core_area [expr { ($cell_area + $sram_area) / $target_util }]
set linear [expr { 2.0 * $space_x + 2.0 * $aspect * $space_y }]
set constant [expr { 4.0 * $space_x * $space_y - $core_area }]
set die_height [expr { ($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect) }]

# Rows are 3.78 um high and sites 0.48 um wide.
set rows [expr { round(($die_height - 2.0 * $space_y) / 3.78) }]
set die_height [expr { $rows * 3.78 + 2.0 * $space_y }]
set die_width [expr { round($aspect * $die_height / 0.48) * 0.48 }]
set core_width [expr { $die_width - 2.0 * $space_x }]
set core_height [expr { $die_height - 2.0 * $space_y }]

puts [format "Outline: planned cell area %.0f um2 with %d spare clusters of %.1f um2, %d SRAMs %.0f um2" \
  $cell_area $::env(BRANCH_SPARE_CLUSTERS) [spare_cluster_area] $sram_count $sram_area]
puts [format "Outline: core area (%.0f + %.0f) / %.2f = %.0f um2" \
  $cell_area $sram_area $target_util $core_area]
puts [format "Outline: die %.2f x %.2f um (%.4f), core %.2f x %.2f um, %d rows" \
  $die_width $die_height [expr { $die_width / $die_height }] $core_width $core_height $rows]
puts [format "Outline: synthesized cells %.0f um2 before buffer removal and scan, %.1f%% with the SRAMs" \
  $synth_area [expr { 100.0 * ($synth_area + $sram_area) / ($core_width * $core_height) }]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $space_x $space_y [expr { $die_width - $space_x }] [expr { $die_height - $space_y }]]
