# Run as: ODB=build/pimc/placed.odb openroad -exit scripts/avdd_drop.tcl
set root [file dirname [file dirname [file normalize [info script]]]]

# ANALOG SUPPLY TARGETS
set supply_volts 1.2
set drop_limit_pct 2.0
set end_current_ma 30.0 ;# 60 mA, drawn half at each end of the ADC
set min_width_um 10.0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

# Sheet resistance (ohm per square) and DC current limit (mA per um) of a
# routing layer, from the technology LEF.
proc layer_rules { lef layer } {
  set file [open $lef]
  set text [read $file]
  close $file
  if { ![regexp "\nLAYER $layer\\s.*?\nEND $layer" $text block] } {
    error "layer $layer is not in $lef"
  }
  if { ![regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $block -> sheet] } {
    error "$layer has no RESISTANCE RPERSQ"
  }
  if { ![regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $block -> density] } {
    error "$layer has no DCCURRENTDENSITY AVERAGE"
  }
  return [list $sheet $density]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr { max($ax1, $bx1) }]
  set y1 [expr { max($ay1, $by1) }]
  set x2 [expr { min($ax2, $bx2) }]
  set y2 [expr { min($ay2, $by2) }]
  if { $x1 > $x2 || $y1 > $y2 } {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# A chain of strap boxes from a die pin to the ADC pin, found breadth first.
proc strap_chain { straps feed pin } {
  set queue {}
  set parent [dict create]
  foreach index [lsearch -all -regexp $straps .] {
    if { [llength [overlap [lindex $straps $index] $feed]] } {
      lappend queue $index
      dict set parent $index -1
    }
  }
  while { [llength $queue] } {
    set index [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [overlap [lindex $straps $index] $pin]] } {
      set chain {}
      while { $index >= 0 } {
        set chain [linsert $chain 0 $index]
        set index [dict get $parent $index]
      }
      return $chain
    }
    for { set next 0 } { $next < [llength $straps] } { incr next } {
      if { ![dict exists $parent $next] && [llength [overlap [lindex $straps $index] [lindex $straps $next]]] } {
        dict set parent $next $index
        lappend queue $next
      }
    }
  }
  return {}
}

set failures 0
if { [catch {
  if { ![info exists ::env(ODB)] } {
    set ::env(ODB) $root/build/pimc/placed.odb
  }
  if { ![info exists ::env(TECH_LEF)] } {
    set ::env(TECH_LEF) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  }
  foreach file [list $::env(ODB) $::env(TECH_LEF)] {
    if { ![file exists $file] } {
      error "missing $file"
    }
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set adc ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "quad_rx_adc" } {
      set adc $inst
    }
  }
  if { $adc == "" || [$adc getOrient] != "R0" } {
    error "no ADC placed R0"
  }
  lassign [$adc getOrigin] adc_x adc_y

  foreach net_name {AVDD AVSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      error "net $net_name is missing"
    }

    # Die pins are the feed points.
    set feeds {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend feeds [list [box_list $box] [[$box getTechLayer] getName]]
        }
      }
    }

    set straps {}
    set layers {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          lappend straps [box_list $sbox]
          lappend layers [[$sbox getTechLayer] getName]
        }
      }
    }

    set pins {}
    foreach mpin [[[$adc getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [expr { $adc_x + [$box xMin] }] [expr { $adc_y + [$box yMin] }] \
          [expr { $adc_x + [$box xMax] }] [expr { $adc_y + [$box yMax] }]]
      }
    }
    if { ![llength $pins] || ![llength $feeds] || ![llength $straps] } {
      error "$net_name has [llength $pins] ADC pins, [llength $feeds] die pins and [llength $straps] straps"
    }

    foreach pin $pins {
      set chain {}
      foreach feed $feeds {
        set chain [strap_chain $straps [lindex $feed 0] $pin]
        if { [llength $chain] } {
          set feed_box [lindex $feed 0]
          break
        }
      }
      set at [format "%s pin at x %.1f um" $net_name [expr { [lindex $pin 0] / double($dbu) }]]
      if { ![llength $chain] } {
        fail "$at: no strap from a die pin"
        continue
      }

      # Along each box from where the current enters to where it leaves: at
      # the die edge of the die pin, at the middle of each joint, and at the
      # near edge of the ADC pin.
      set resistance 0.0
      set worst_density 0.0
      set narrowest 1e9
      set length_total 0.0
      for { set step 0 } { $step < [llength $chain] } { incr step } {
        set index [lindex $chain $step]
        set box [lindex $straps $index]
        lassign [layer_rules $::env(TECH_LEF) [lindex $layers $index]] sheet limit
        lassign $box x1 y1 x2 y2
        set vertical [expr { ($y2 - $y1) >= ($x2 - $x1) }]
        set width [expr { ($vertical ? $x2 - $x1 : $y2 - $y1) / double($dbu) }]
        set axis [expr { $vertical ? 1 : 0 }]
        if { $step == 0 } {
          set joint $feed_box
        } else {
          set joint [overlap $box [lindex $straps [lindex $chain [expr { $step - 1 }]]]]
        }
        if { $step == [llength $chain] - 1 } {
          set exit_box [overlap $box $pin]
        } else {
          set exit_box [overlap $box [lindex $straps [lindex $chain [expr { $step + 1 }]]]]
        }
        set exit_low [lindex $exit_box $axis]
        set exit_high [lindex $exit_box [expr { $axis + 2 }]]
        if { $step == 0 } {
          set entry [expr { abs([lindex $joint $axis] - $exit_low) > abs([lindex $joint [expr { $axis + 2 }]] - $exit_low) ? [lindex $joint $axis] : [lindex $joint [expr { $axis + 2 }]] }]
        } else {
          set entry [expr { ([lindex $joint $axis] + [lindex $joint [expr { $axis + 2 }]]) / 2.0 }]
        }
        if { $step == [llength $chain] - 1 } {
          set leave [expr { abs($exit_low - $entry) < abs($exit_high - $entry) ? $exit_low : $exit_high }]
        } else {
          set leave [expr { ($exit_low + $exit_high) / 2.0 }]
        }
        set length [expr { abs($leave - $entry) / double($dbu) }]
        set length_total [expr { $length_total + $length }]
        set resistance [expr { $resistance + $sheet * $length / $width }]
        set density [expr { $end_current_ma / $width }]
        set worst_density [expr { max($worst_density, $density / $limit) }]
        set narrowest [expr { min($narrowest, $width) }]
        if { $density > $limit } {
          fail [format "%s: %.2f mA/um on %s exceeds the DC limit of %.1f mA/um" $at $density [lindex $layers $index] $limit]
        }
      }
      set drop_mv [expr { $end_current_ma * $resistance }]
      set drop_pct [expr { 100.0 * $drop_mv / 1000.0 / $supply_volts }]
      puts [format "%s: %.1f um of strap, %.1f um wide at least, %.4f ohm, %.0f mA, drop %.2f mV (%.3f%%), current density %.0f%% of the DC limit" \
        $at $length_total $narrowest $resistance $end_current_ma $drop_mv $drop_pct [expr { 100.0 * $worst_density }]]
      if { $drop_pct > $drop_limit_pct } {
        fail [format "%s: drop %.3f%% exceeds %.1f%%" $at $drop_pct $drop_limit_pct]
      }
      if { $narrowest < $min_width_um } {
        fail [format "%s: strap %.1f um wide, narrower than %.0f um" $at $narrowest $min_width_um]
      }
    }
  }
} error] } {
  puts "FAIL AVDD drop stopped: $error"
  exit 1
}
if { $failures } {
  puts "AVDD DROP: FAIL ($failures)"
  exit 1
}
puts "AVDD DROP: PASS"
exit 0
