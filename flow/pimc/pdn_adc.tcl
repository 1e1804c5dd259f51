source [file join $::env(TOP_FLOW) adc_registers.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set top_metal2 [$tech findLayer TopMetal2]
set adc [adc_instance]
set adc_box [$adc getBBox]
set halo [expr { round($::env(TOP_ADC_HALO) * $dbu) }]
set halo_top [expr { [$adc_box yMax] + $halo }]

# The pin shapes of one supply pin of the ADC, placed. The floorplan places
# the ADC at R0, so they only move by its origin.
proc adc_pin_boxes { adc pin } {
  if { [$adc getOrient] != "R0" } {
    utl::error FLW 823 "the ADC must be placed R0"
  }
  lassign [$adc getOrigin] x y
  set boxes {}
  foreach mpin [[[$adc getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

# STEERING OBSTRUCTIONS OFF
foreach obstruction $::pdn_steering {
  odb::dbObstruction_destroy $obstruction
}

# DIGITAL SUPPLY STUBS
# The ADC's VDD and VSS pins are joined to the nearest TopMetal2 strap of
# their net north of the halo by a stub as wide as the pin. The VSS stub
# crosses the VDD strap of the pair on the same layer, so a strap of the
# other net that a stub crosses is cut around it, with its vias there.
source [file join $::env(TOP_FLOW) supply_cut.tcl]

set strap_gap [expr { round(5.0 * $dbu) }]
foreach pin {VDD VSS} {
  set net [$block findNet $pin]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach pin_box [adc_pin_boxes $adc $pin] {
    lassign $pin_box x1 y1 x2 y2
    set reach ""
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] != $top_metal2 } {
          continue
        }
        if { [$sbox yMin] >= $halo_top && [$sbox xMin] <= $x1 && [$sbox xMax] >= $x2 } {
          if { $reach == "" || [$sbox yMax] < $reach } {
            set reach [$sbox yMax]
          }
        }
      }
    }
    if { $reach == "" } {
      utl::error FLW 820 "no $pin strap on TopMetal2 above the ADC pin at [expr { $x1 / $dbu }] um"
    }
    set other [$block findNet [expr { $pin eq "VDD" ? "VSS" : "VDD" }]]
    cut_crossing_straps $block $other $x1 $y1 $x2 $reach $top_metal2 $strap_gap
    odb::dbSBox_create $wire $top_metal2 $x1 $y1 $x2 $reach STRIPE
    puts [format "ADC supply: %s stub %.1f um wide, %.1f um long" $pin \
      [expr { ($x2 - $x1) / double($dbu) }] [expr { ($reach - $y1) / double($dbu) }]]
  }
}

# ANALOG SUPPLIES
# AVDD and AVSS enter on die pins on the south edge under the ADC's ends and
# run north on TopMetal2 straps as wide as the ADC's pins, which are 12 um,
# to overlap each pin by a square.
set min_width [expr { round(10.0 * $dbu) }]
foreach {pin type} {AVDD POWER AVSS GROUND} {
  set net [$block findNet $pin]
  if { $net == "NULL" } {
    utl::error FLW 821 "net $pin is missing; global_connect did not reach the ADC"
  }
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $pin]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach pin_box [adc_pin_boxes $adc $pin] {
    lassign $pin_box x1 y1 x2 y2
    set strap_width [expr { $x2 - $x1 }]
    if { $strap_width < $min_width } {
      utl::error FLW 822 "$pin pin of the ADC is narrower than the 10 um strap"
    }
    set die_y [[$block getDieArea] yMin]
    odb::dbSBox_create $wire $top_metal2 $x1 $die_y $x2 [expr { $y1 + $strap_width }] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 $x1 $die_y $x2 [expr { $die_y + $strap_width }]
    $bpin setPlacementStatus FIRM
    puts [format "ADC supply: %s strap at x %.1f um, %.1f um wide, %.1f um long" $pin \
      [expr { $x1 / double($dbu) }] [expr { $strap_width / double($dbu) }] \
      [expr { ($y1 + $strap_width - $die_y) / double($dbu) }]]
  }
}
