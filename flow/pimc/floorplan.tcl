source [file join $::env(TOP_FLOW) adc_registers.tcl]

set block [ord::get_db_block]
set ::top_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu { microns } {
  return [expr { round($microns * $::top_dbu) }]
}

proc microns { dbu } {
  return [expr { $dbu / double($::top_dbu) }]
}

# Rows start at the core's corner, 3.78 um apart, and sites are 0.48 um wide.
set core [$block getCoreArea]
set ::core_x [microns [$core xMin]]
set ::core_y [microns [$core yMin]]

proc row_floor { y } {
  return [expr { $::core_y + floor(($y - $::core_y) / 3.78 + 1e-6) * 3.78 }]
}

proc row_ceil { y } {
  return [expr { $::core_y + ceil(($y - $::core_y) / 3.78 - 1e-6) * 3.78 }]
}

proc site_floor { x } {
  return [expr { $::core_x + floor(($x - $::core_x) / 0.48 + 1e-6) * 0.48 }]
}

proc site_ceil { x } {
  return [expr { $::core_x + ceil(($x - $::core_x) / 0.48 - 1e-6) * 0.48 }]
}

# OUTLINE
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set halo $::env(TOP_ADC_HALO)
set channel $::env(TOP_CHANNEL)

set adc [adc_instance]
set adc_width [microns [[$adc getMaster] getWidth]]
set adc_height [microns [[$adc getMaster] getHeight]]

set branches {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pimc_branch" } {
    lappend branches $inst
  }
}
if { [llength $branches] != 4 } {
  utl::error FLW 811 "expected 4 instances of pimc_branch, found [llength $branches]"
}
set branch_width [microns [[[lindex $branches 0] getMaster] getWidth]]
set branch_height [microns [[[lindex $branches 0] getMaster] getHeight]]

set column [expr { $adc_width + 2 * $halo }]
set column_west [expr { ($width - $column) / 2 }]
set column_east [expr { $column_west + $column }]
set stack_south [row_floor [expr { ($height - 2 * $branch_height - $channel) / 2 }]]
set stack_north [row_floor [expr { $stack_south + $branch_height + $channel }]]
set west_x [site_floor [expr { $column_west - $branch_width }]]
set east_x [site_ceil $column_east]

# ADC
set adc_x [expr { $width / 2 - $adc_width / 2 }]
$adc setOrient R0
$adc setLocation [dbu $adc_x] 0
$adc setPlacementStatus FIRM

# PARTITIONS
# Orientations turn every partition's pin group to the column and the channel.
set places [dict create \
  u_branch0 [list $west_x $stack_north MX] \
  u_branch1 [list $west_x $stack_south R0] \
  u_branch2 [list $east_x $stack_north R180] \
  u_branch3 [list $east_x $stack_south MY]]
foreach inst $branches {
  set name [$inst getName]
  if { ![dict exists $places $name] } {
    utl::error FLW 812 "no place for partition $name"
  }
  lassign [dict get $places $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set south_top [microns [[[$block findInst u_branch1] getBBox] yMax]]
set north_bottom [microns [[[$block findInst u_branch0] getBBox] yMin]]
set channel_y [expr { ($south_top + $north_bottom) / 2 }]
puts [format "Floorplan: column %.2f to %.2f um, ADC at %.2f um" $column_west $column_east $adc_x]
puts [format "Floorplan: partitions at x %.2f and %.2f um, y %.2f and %.2f um, channel %.2f um" \
  $west_x $east_x $stack_south $north_bottom [expr { $north_bottom - $south_top }]]

# ADC HALO
# No routing but the ADC's own pin wires, which reach its north edge on Metal4,
# so the northern strip keeps Metal4 open. Cells are kept out by having no
# rows there (tapcell.tcl).
set halo_x1 [expr { $adc_x - $halo }]
set halo_x2 [expr { $adc_x + $adc_width + $halo }]
set halo_y2 [expr { $adc_height + $halo }]

set strips [list \
  [list $halo_x1 0 $adc_x $halo_y2] \
  [list [expr { $adc_x + $adc_width }] 0 $halo_x2 $halo_y2] \
  [list $adc_x $adc_height [expr { $adc_x + $adc_width }] $halo_y2]]
set tech [ord::get_db_tech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  foreach strip $strips {
    if { $layer_name == "Metal4" && $strip == [lindex $strips 2] } {
      continue
    }
    lassign $strip x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}

# ADC REGISTER STRIP
# The first rows north of the halo are kept for the capture and control flops.
# The placer leaves the strip free for them, and after global placement each
# flop is moved over its ADC pin (adc_strip.tcl). A fence region would do the
# same, but check_placement rejects its cells even when they lie inside it
# (DPL-0008).
lassign [adc_interface_registers] capture control
set strip_bottom [row_ceil [expr { $halo_y2 + $::env(TOP_ROW_GAP) }]]
set strip_top [expr { $strip_bottom + $::env(TOP_ADC_STRIP) }]
set strip [odb::dbBlockage_create $block [dbu $halo_x1] [dbu $strip_bottom] [dbu $halo_x2] [dbu $strip_top]]
$strip setSoft
puts [format "Floorplan: %d capture and %d control flops get the strip from %.2f to %.2f um" \
  [llength $capture] [llength $control] $strip_bottom $strip_top]
if { [llength $capture] != 113 || [llength $control] != 8 } {
  utl::warn FLW 813 "expected 113 capture and 8 control flops"
}

# PINS
# Transmit pins face the west channel, residual pins the east channel, and the
# rest sit on the north edge of the column with clk at its centre.
proc place_edge_pins { ports side start pitch } {
  foreach port $ports {
    switch $side {
      west {
        place_pin -pin_name $port -layer Metal3 -location [list 0 $start] \
          -pin_size {1.2 0.3} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $port -layer Metal3 -location [list $::top_width $start] \
          -pin_size {1.2 0.3} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $port -layer Metal2 -location [list $start $::top_height] \
          -pin_size {0.3 1.2} -force_to_die_boundary
      }
    }
    set start [expr { $start + $pitch }]
  }
}

# Sorted by name: get_ports returns handles that hold addresses, whose order
# changes from run to run (runs t21 to t23 each drew the ports in another order).
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set ::top_width $width
set ::top_height $height
set tx [port_names {tx_valid tx_path* tx_data*}]
set res [port_names {res_valid res_branch* res_data*}]
set north_west [port_names {scan_en test_mode scan_in* scan_out* rst_n}]
set north_east [port_names {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]

set edge_pitch 0.84
set north_pitch 4.8
place_edge_pins $tx west [expr { $channel_y - ([llength $tx] - 1) * $edge_pitch / 2 }] $edge_pitch
place_edge_pins $res east [expr { $channel_y - ([llength $res] - 1) * $edge_pitch / 2 }] $edge_pitch
place_edge_pins clk north [expr { $width / 2 }] $north_pitch
place_edge_pins $north_west north \
  [expr { $width / 2 - [llength $north_west] * $north_pitch }] $north_pitch
place_edge_pins $north_east north [expr { $width / 2 + $north_pitch }] $north_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 814 "ports without a place: $unplaced"
}

# SCAN FLOPS
source [file join $::env(TOP_FLOW) .. scripts scan_swap.tcl]
