set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]

# SRAMS
# Two along the north edge with their pins facing south, two mirrored along
# the south edge with their pins facing north, side by side from the west edge.
set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if { [llength $names] != 4 } {
  utl::error FLW 901 "Expected 4 SRAMs, found [llength $names]: $names"
}

set master [[$block findInst [lindex $names 0]] getMaster]
set sram_width [expr { [$master getWidth] / double($dbu) }]
set sram_height [expr { [$master getHeight] / double($dbu) }]
set east_x [expr { ceil(($core_left + $sram_width + $::env(BRANCH_SRAM_GAP)) / 0.48) * 0.48 }]
set north_y [expr { $core_top - $sram_height }]

place_macro -macro_name [lindex $names 0] -location [list $core_left $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $names 1] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $names 2] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $names 3] -location [list $east_x $core_bottom] -orientation MX -exact

foreach name $names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s %s at (%.2f %.2f) to (%.2f %.2f)" $name [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# PINS
# Every port sits on the east edge within the northern span, on Metal3 tracks
# two apart, one group per bus from north to south.
proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set pin_pitch 0.84
set pin_y [expr { floor(($die_top - 10.0) / 0.42) * 0.42 }]
set pin_floor [expr { $die_top - $::env(BRANCH_PIN_SPAN) }]

foreach group {
  {scan_in[*] scan_en test_mode}
  {basis_data[*] basis_valid basis_path[*]}
  {cfg_param[*] cfg_load}
  {clk rst_n}
  {rx_data[*] rx_valid}
  {res_data[*] res_valid}
  {rb_sel[*] rb_data[*]}
  {scan_out[*]}
} {
  foreach name [port_names $group] {
    place_pin -pin_name $name -layer Metal3 -location [list [expr { $die_right - 0.4 }] $pin_y] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    set pin_y [expr { $pin_y - $pin_pitch }]
  }
  set pin_y [expr { $pin_y - 2 * $pin_pitch }]
}
if { $pin_y < $pin_floor } {
  utl::error FLW 903 "Pins run below the northern $::env(BRANCH_PIN_SPAN) um of the east edge"
}

# SCAN FLOPS
source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
