# Run as: PLACED_DB=build/pimc/placed.odb openroad -exit scripts/check_floorplan_top.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "ok   $message"
}

proc check { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    fail $message
  }
}

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc box_of { object } {
  if { [catch { $object getBBox } box] } {
    set box $object
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The box of a routed wire, from its path points. dbWire getBBox returns a
# type that Tcl cannot read.
proc wire_box { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return {0 0 0 0}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc setting { name } {
  set file [open $::root/flow/pimc/config.mk]
  set text [read $file]
  close $file
  if { ![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value] } {
    fail "flow setting $name is missing"
    return ""
  }
  return $value
}

# A check that stops on an error fails.
if { [catch {
  if { ![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)] } {
    puts "FAIL no placed database (PLACED_DB)"
    exit 1
  }
  read_db $::env(PLACED_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::dbu [$tech getDbUnitsPerMicron]
  set halo [expr { round([setting TOP_ADC_HALO] * $dbu) }]
  set channel_limit [expr { round(40.0 * $dbu) }]
  set grid 5

  # OUTLINE
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  check { abs($width - 2 * $height) <= 2 * $grid } \
    [format "die %.2f x %.2f um is 2:1" [microns $width] [microns $height]]

  # ADC
  set adcs {}
  set branches [dict create]
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      quad_rx_adc { lappend adcs $inst }
      pimc_branch { dict set branches [$inst getName] $inst }
    }
  }
  if { [llength $adcs] != 1 || [dict size $branches] != 4 } {
    fail "expected one ADC and four partitions, found [llength $adcs] and [dict size $branches]"
    exit 1
  }
  set adc [lindex $adcs 0]
  lassign [box_of $adc] adc_x1 adc_y1 adc_x2 adc_y2
  check { $adc_y1 == [$die yMin] } "ADC abuts the south edge"
  check { abs(($adc_x1 + $adc_x2) - ([$die xMin] + [$die xMax])) <= 2 * $grid } "ADC is centred"
  check { [$adc getPlacementStatus] in {FIRM LOCKED COVER} } "ADC is fixed"
  set halo_box [list [expr { $adc_x1 - $halo }] $adc_y1 [expr { $adc_x2 + $halo }] [expr { $adc_y2 + $halo }]]
  lassign $halo_box halo_x1 halo_y1 halo_x2 halo_y2

  # HALO: NO CELLS, NO ROWS
  set intruders {}
  foreach inst [$block getInsts] {
    if { $inst != $adc && [overlaps [box_of $inst] $halo_box] } {
      lappend intruders [$inst getName]
    }
  }
  check { [llength $intruders] == 0 } "no cell in the ADC or its halo [lrange $intruders 0 4]"
  set rows 0
  foreach row [$block getRows] {
    if { [overlaps [box_of $row] $halo_box] } {
      incr rows
    }
  }
  check { $rows == 0 } "no row in the ADC or its halo ($rows)"

  # HALO: ROUTING KEEP-OUT
  # Every routing layer up to TopMetal1 is obstructed in the halo, except Metal4
  # between the ADC's north edge and the halo's, where its pin wires run.
  set strips [list \
    [list west [list $halo_x1 $halo_y1 $adc_x1 $halo_y2]] \
    [list east [list $adc_x2 $halo_y1 $halo_x2 $halo_y2]] \
    [list north [list $adc_x1 $adc_y2 $adc_x2 $halo_y2]]]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    foreach strip $strips {
      lassign $strip side box
      if { $layer_name == "Metal4" && $side == "north" } {
        continue
      }
      set covered 0
      foreach obstruction [$block getObstructions] {
        set obstruction_box [$obstruction getBBox]
        if { [[$obstruction_box getTechLayer] getName] != $layer_name } {
          continue
        }
        lassign [box_of $obstruction] x1 y1 x2 y2
        lassign $box bx1 by1 bx2 by2
        if { $x1 <= $bx1 && $y1 <= $by1 && $x2 >= $bx2 && $y2 >= $by2 } {
          set covered 1
        }
      }
      if { !$covered } {
        fail "$layer_name is not obstructed in the $side strip of the halo"
      }
    }
  }
  pass "halo routing obstructions checked"

  # Supply wires in the ADC and its halo: only the ADC's own, and each digital
  # one only above the ADC's pin of its net.
  proc adc_pin_boxes { adc pin } {
    lassign [$adc getOrigin] x y
    set boxes {}
    set mterm [[$adc getMaster] findMTerm $pin]
    if { $mterm == "NULL" } {
      return {}
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      }
    }
    return $boxes
  }

  set stray 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set own [adc_pin_boxes $adc $name]
    if { [$adc findITerm $name] == "NULL" || [[$adc findITerm $name] getNet] != $net } {
      set own {}
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [box_of $sbox]
        if { ![overlaps $box $halo_box] } {
          continue
        }
        if { [$sbox isVia] } {
          set layer_name via
        } else {
          set layer_name [[$sbox getTechLayer] getName]
        }
        set allowed 0
        foreach pin $own {
          lassign $pin px1 py1 px2 py2
          lassign $box x1 y1 x2 y2
          if { $layer_name == "TopMetal2" && $x1 >= $px1 && $x2 <= $px2 } {
            set allowed 1
          }
        }
        if { !$allowed } {
          incr stray
          if { $stray <= 5 } {
            fail "$name wire on $layer_name over the ADC or its halo at [format %.1f,%.1f [microns [lindex $box 0]] [microns [lindex $box 1]]]"
          }
        }
      }
    }
  }
  check { $stray == 0 } "no supply wire over the ADC or its halo but its own ($stray)"

  # Signal wires, once routed: only nets of the ADC's pins may enter the halo.
  set foreign 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set on_adc 0
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $adc } {
        set on_adc 1
      }
    }
    if { !$on_adc && [overlaps [wire_box $wire] $halo_box] } {
      incr foreign
    }
  }
  check { $foreign == 0 } "no routed signal of other nets near the halo ($foreign)"

  # PARTITIONS
  set places [dict create u_branch0 {west north MX} u_branch1 {west south R0} \
    u_branch2 {east north R180} u_branch3 {east south MY}]
  set column_west [expr { $adc_x1 - $halo }]
  set column_east [expr { $adc_x2 + $halo }]
  dict for {name place} $places {
    if { ![dict exists $branches $name] } {
      fail "partition $name is missing"
      continue
    }
    lassign $place side level orient
    set inst [dict get $branches $name]
    lassign [box_of $inst] x1 y1 x2 y2
    check { [$inst getOrient] == $orient } "$name is $orient ([$inst getOrient])"
    if { $side == "west" } {
      check { $x2 <= $column_west } "$name lies west of the column"
    } else {
      check { $x1 >= $column_east } "$name lies east of the column"
    }
    check { ![overlaps [box_of $inst] $halo_box] } "$name is clear of the halo"

    # Its signal pins must face the column.
    set pin_x1 {}
    set pin_x2 {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } {
        continue
      }
      set box [$iterm getBBox]
      lappend pin_x1 [$box xMin]
      lappend pin_x2 [$box xMax]
    }
    set facing [expr { $side == "west" ? $x2 : $x1 }]
    set far [expr { $side == "west" ? [tcl::mathfunc::min {*}$pin_x1] : [tcl::mathfunc::max {*}$pin_x2] }]
    check { abs($far - $facing) <= 2 * $dbu } "$name pins face the column"
  }
  foreach {north south} {u_branch0 u_branch1 u_branch2 u_branch3} {
    lassign [box_of [dict get $branches $north]] nx1 ny1 nx2 ny2
    lassign [box_of [dict get $branches $south]] sx1 sy1 sx2 sy2
    set gap [expr { $ny1 - $sy2 }]
    check { $gap >= 0 && $gap <= $channel_limit && $nx1 == $sx1 } \
      [format "channel between %s and %s is %.2f um" $north $south [microns $gap]]
    set channel($north) [list $sy2 $ny1]
  }
  check { $column_east - $column_west >= ($adc_x2 - $adc_x1) + 2 * $halo } \
    [format "column is %.1f um wide" [microns [expr { $column_east - $column_west }]]]

  # CELLS IN THE COLUMN
  set outside 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    if { $x1 < $column_west || $x2 > $column_east || $y1 < $halo_y2 } {
      incr outside
    }
  }
  check { $outside == 0 } "every cell lies in the column north of the halo ($outside outside)"

  # SPARES
  source [file join $::root scripts spare_check.tcl]
  spare_check $block [setting TOP_SPARE_CLUSTERS] 150 \
    [list [microns $column_west] [microns [$die yMin]] [microns $column_east] [microns [$die yMax]]]

  # ADC INTERFACE REGISTERS
  source $root/flow/pimc/adc_registers.tcl
  lassign [adc_interface_registers] capture control
  check { [llength $capture] == 113 && [llength $control] == 8 } \
    "113 capture and 8 control flops ([llength $capture], [llength $control])"
  set far_registers 0
  set strip_top [expr { $halo_y2 + round(40 * $dbu) }]
  foreach inst [concat $capture $control] {
    lassign [box_of $inst] x1 y1 x2 y2
    if { $y1 < $halo_y2 || $y2 > $strip_top || $x1 < $column_west || $x2 > $column_east } {
      incr far_registers
    }
  }
  check { $far_registers == 0 } "ADC interface flops within 40 um north of the halo ($far_registers elsewhere)"

  # PORTS
  lassign $channel(u_branch0) west_low west_high
  lassign $channel(u_branch2) east_low east_high
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if { ![llength $pins] } {
      lappend misplaced "$name (unplaced)"
      continue
    }
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        lassign [box_of $box] x1 y1 x2 y2
        set layer [[$box getTechLayer] getName]
        if { [regexp {^tx_} $name] } {
          set good [expr { $x1 == [$die xMin] && $y1 >= $west_low && $y2 <= $west_high }]
        } elseif { [regexp {^res_} $name] } {
          set good [expr { $x2 == [$die xMax] && $y1 >= $east_low && $y2 <= $east_high }]
        } elseif { [regexp {^(reg_|clk$|rst_n$|scan_|test_mode$)} $name] } {
          set good [expr { $y2 == [$die yMax] && $x1 >= $column_west && $x2 <= $column_east }]
        } elseif { $name in {AVDD AVSS} } {
          set good [expr { $y1 == [$die yMin] && $layer == "TopMetal2" &&
            (($x1 >= $adc_x1 && $x2 <= $adc_x1 + 50 * $::dbu) || ($x2 <= $adc_x2 && $x1 >= $adc_x2 - 50 * $::dbu)) }]
        } elseif { $name in {VDD VSS} } {
          set good [expr { $layer == "TopMetal2" }]
        } else {
          set good 0
        }
        if { !$good } {
          lappend misplaced $name
        }
      }
    }
  }
  set misplaced [lsort -unique $misplaced]
  check { [llength $misplaced] == 0 } "every port on its edge [lrange $misplaced 0 9]"

  # ANALOG SUPPLIES
  foreach name {AVDD AVSS} {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      fail "net $name is missing"
      continue
    }
    set foreign_pins 0
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $adc } {
        incr foreign_pins
      }
    }
    check { $foreign_pins == 0 } "$name reaches only the ADC"
    set narrow 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && min([$sbox getDX], [$sbox getDY]) < 10 * $dbu } {
          incr narrow
        }
      }
    }
    check { $narrow == 0 } "$name straps are at least 10 um wide"
  }

  # ROUTING LAYERS
  set top_layer [setting MAX_ROUTING_LAYER]
  check { $top_layer == "TopMetal1" } "signals route up to TopMetal1 ($top_layer)"
  check { [setting MIN_ROUTING_LAYER] == "Metal2" } "signals route from Metal2"
  set high 0
  set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] isSpecial] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
          incr high
        }
      }
    }
  }
  check { $high == 0 } "no signal pin above TopMetal1"

  # SCAN CHAINS
  # Chains 0 to 3 leave the last partition and end on the top's clk flops,
  # chain 4 holds the reg_clk flops alone.
  source [file join [file dirname [info script]] scan_trace.tcl]
  set scan_flops 0
  set spare_flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match spare_* [$inst getName]] } {
      if { [$master findMTerm SCD] ne "NULL" } {
        incr spare_flops
      }
    } elseif { [$master findMTerm SCD] ne "NULL" } {
      incr scan_flops
    } elseif { [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" } {
      lappend plain [$inst getName]
    }
  }
  check { [llength $plain] == 0 } \
    "every top flop ($scan_flops) is a scan flop, and $spare_flops spare flops lie outside the chains"
  set visited 0
  set complete 0
  for { set chain 0 } { $chain <= 4 } { incr chain } {
    if { $chain < 4 } {
      set start [[dict get $branches u_branch3] findITerm "scan_out\[$chain\]"]
      set start_name "u_branch3/scan_out\[$chain\]"
    } else {
      set start [$block findBTerm "scan_in\[4\]"]
      set start_name "scan_in\[4\]"
    }
    if { $start eq "NULL" || [$start getNet] eq "NULL" } {
      fail "$start_name is missing or open"
      continue
    }
    set length [trace_chain $block $chain [$start getNet] $start_name "scan_out\[$chain\]" $scan_flops]
    if { $length > 0 } {
      incr complete
      incr visited $length
    }
  }
  check { $complete == 5 && $visited == $scan_flops } \
    "5 top scan segments complete, holding $visited of $scan_flops scan flops"

  if { $failures } {
    puts "FLOORPLAN CHECK: FAIL ($failures)"
    exit 1
  }
  puts "FLOORPLAN CHECK: PASS"
  exit 0
} error] } {
  puts "FAIL check stopped: $error"
  exit 1
}
