set supply_volts 1.2
set nets {VDD VSS}
set strap_layer TopMetal2
set edge_um 10.0   ;# strap ends this close to the die edge are fed
set feed_um 10.0   ;# feed length along the strap

proc box_um { x1 y1 x2 y2 } {
  set dbu $::dbu
  return [format "%.3f %.3f %.3f %.3f" [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] \
    [expr { $x2 / double($dbu) }] [expr { $y2 / double($dbu) }]]
}

proc strap_name { net strap } {
  lassign $strap x1 y1 x2 y2
  return "$net strap [box_um $x1 $y1 $x2 $y2] um"
}

# Routing sheet resistance and cut resistance of every layer, from the technology LEF.
proc lef_resistances { lef } {
  set file [open $lef]
  set text [read $file]
  close $file
  set values [dict create]
  foreach {block name} [regexp -all -inline -lineanchor {^LAYER\s+(\S+)\s.*?^END\s+\1\s*$} $text] {
    if { [regexp {\n\s*TYPE\s+ROUTING\s*;} $block] } {
      if { [regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $block -> value] } {
        dict set values $name $value
      }
    } elseif { [regexp {\n\s*TYPE\s+CUT\s*;} $block] } {
      if { [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $block -> value] } {
        dict set values $name $value
      }
    }
  }
  return $values
}

proc read_feeds { path nets } {
  set file [open $path]
  set feeds {}
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    if { [string trim $line] == "" } {
      continue
    }
    if { [llength $line] != 6 } {
      close $file
      error "$path line $number: expected net, side and a box in um: $line"
    }
    lassign $line net side x1 y1 x2 y2
    if { [lsearch -exact $nets $net] < 0 || [lsearch -exact {west east} $side] < 0 } {
      close $file
      error "$path line $number: unknown net or side: $line"
    }
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      if { ![string is double -strict $value] } {
        close $file
        error "$path line $number: $value is not a number"
      }
      lappend box [expr { round($value * $::dbu) }]
    }
    lappend feeds [list $net $side {*}$box $number]
  }
  close $file
  return $feeds
}

if { [catch {
  foreach name {TOP_ODB TECH_LEF INSTANCE_POWER STRAP_DROP_OUT} {
    if { ![info exists ::env($name)] } {
      error "$name is not set"
    }
  }
  set out $::env(STRAP_DROP_OUT)
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_west [$die xMin]
  set die_east [$die xMax]
  set edge [expr { round($edge_um * $dbu) }]
  set feed_length [expr { round($feed_um * $dbu) }]

  # LAYER RESISTANCE
  # The database holds the flow's wire estimates from set_layer_rc instead of
  # the kit's values (Metal1 at 1.37 against 0.135 ohm per square, the vias at
  # a tenth of the LEF), so every routing and cut layer takes the LEF value.
  set lef_values [lef_resistances $::env(TECH_LEF)]
  foreach layer [$tech getLayers] {
    if { [lsearch -exact {ROUTING CUT} [$layer getType]] < 0 } {
      continue
    }
    set name [$layer getName]
    if { ![dict exists $lef_values $name] } {
      error "$name has no resistance in $::env(TECH_LEF)"
    }
    puts [format "resistance %-9s %-7s database %.4g  LEF %.4g" $name [$layer getType] \
      [$layer getResistance] [dict get $lef_values $name]]
    $layer setResistance [dict get $lef_values $name]
  }
  set layer [$tech findLayer $strap_layer]
  if { $layer == "NULL" } {
    error "layer $strap_layer is missing"
  }

  # STRAP ENDS
  set ends {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      error "net $net_name is missing"
    }
    set count 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] != $layer || [$sbox getDX] <= [$sbox getDY] } {
          continue
        }
        set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if { [$sbox xMin] - $die_west <= $edge } {
          lappend ends [list $net_name west $strap]
          incr count
        }
        if { $die_east - [$sbox xMax] <= $edge } {
          lappend ends [list $net_name east $strap]
          incr count
        }
      }
    }
    if { $count == 0 } {
      error "$net_name has no $strap_layer strap ending at the west or east edge"
    }
  }

  # FEEDS
  if { [info exists ::env(FEEDS_IN)] && $::env(FEEDS_IN) != "" } {
    set feeds [read_feeds $::env(FEEDS_IN) $nets]
    puts "feeds from $::env(FEEDS_IN)"
  } else {
    set feeds {}
    set number 0
    foreach end $ends {
      lassign $end net_name side strap
      lassign $strap x1 y1 x2 y2
      if { $side == "west" } {
        set x2 [expr { $x1 + $feed_length }]
      } else {
        set x1 [expr { $x2 - $feed_length }]
      }
      lappend feeds [list $net_name $side $x1 $y1 $x2 $y2 [incr number]]
    }
  }
  set file [open $out/feeds.txt w]
  foreach feed $feeds {
    lassign $feed net_name side x1 y1 x2 y2
    puts $file "$net_name $side [box_um $x1 $y1 $x2 $y2]"
  }
  close $file

  # A feed belongs to a strap end when it lies on the strap and reaches its end.
  set problems {}
  set used [dict create]
  foreach end $ends {
    lassign $end net_name side strap
    lassign $strap sx1 sy1 sx2 sy2
    set matches {}
    foreach feed $feeds {
      lassign $feed feed_net feed_side x1 y1 x2 y2 number
      if { $feed_net != $net_name || $feed_side != $side || $x1 >= $x2 || $y1 >= $y2 \
             || $x1 < $sx1 || $x2 > $sx2 || $y1 < $sy1 || $y2 > $sy2 } {
        continue
      }
      if { ($side == "west" && $x1 == $sx1) || ($side == "east" && $x2 == $sx2) } {
        lappend matches $number
        dict set used $number 1
      }
    }
    if { [llength $matches] != 1 } {
      lappend problems "[strap_name $net_name $strap]: $side end has [llength $matches] feeds"
    }
  }
  foreach feed $feeds {
    set number [lindex $feed end]
    if { ![dict exists $used $number] } {
      lassign $feed net_name side x1 y1 x2 y2
      lappend problems "feed on line $number ($net_name $side [box_um $x1 $y1 $x2 $y2]) lies on no strap end"
    }
  }
  foreach problem $problems {
    puts "FAIL $problem"
  }
  if { [llength $problems] } {
    error "feed list does not cover the strap ends exactly once"
  }

  # SUPPLY PINS
  # The old pin boxes become wires unless a strap already covers them, because
  # a doubled box would halve that strap's resistance in the solver.
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if { [llength $bterms] == 0 } {
      error "$net_name has no block pin"
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set swire ""
    set covered 0
    set added 0
    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set pin_layer [$box getTechLayer]
          set inside 0
          foreach shape $shapes {
            lassign $shape shape_layer x1 y1 x2 y2
            if { $shape_layer == $pin_layer && [$box xMin] >= $x1 && [$box yMin] >= $y1 \
                   && [$box xMax] <= $x2 && [$box yMax] <= $y2 } {
              set inside 1
              break
            }
          }
          if { $inside } {
            incr covered
            continue
          }
          if { $swire == "" } {
            set swire [odb::dbSWire_create $net ROUTED]
          }
          odb::dbSBox_create $swire $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          incr added
        }
        odb::dbBPin_destroy $bpin
      }
    }
    set bpin [odb::dbBPin_create [lindex $bterms 0]]
    set count 0
    foreach feed $feeds {
      lassign $feed feed_net side x1 y1 x2 y2
      if { $feed_net == $net_name } {
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        incr count
      }
    }
    $bpin setPlacementStatus FIRM
    dict set feed_count $net_name $count
    puts "$net_name: $covered old pin boxes lie on straps, $added added as wires, $count feeds"
  }

  # INSTANCE POWER
  # Names in the power list carry no escapes, while the database escapes some
  # brackets.
  set instances [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [dict exists $instances $name] } {
      error "two instances read as $name"
    }
    dict set instances $name $inst
  }
  set scene [sta::cmd_scene]
  set power [dict create]
  set file [open $::env(INSTANCE_POWER)]
  while { [gets $file line] >= 0 } {
    lassign [split $line \t] name watts
    if { ![dict exists $instances $name] } {
      close $file
      error "instance $name of the power list is not in the layout"
    }
    if { ![string is double -strict $watts] } {
      close $file
      error "power of $name is not a number: $watts"
    }
    psm::set_inst_power [dict get $instances $name] $scene $watts
    dict set power $name $watts
  }
  close $file
  if { [dict size $power] != [dict size $instances] } {
    error "[expr { [dict size $instances] - [dict size $power] }] instances of the layout have no power"
  }

  # Current of each net, from the instances with a supply pin on it.
  foreach net_name $nets {
    dict set current $net_name 0.0
  }
  dict for {name inst} $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [lsearch -exact $nets [$net getName]] >= 0 } {
        dict set current [$net getName] [expr { [dict get $current [$net getName]] + [dict get $power $name] / $supply_volts }]
      }
    }
  }

  # SOLVE
  set summary [open $out/summary.txt w]
  foreach net_name $nets {
    set level [expr { $net_name == "VDD" ? $supply_volts : 0.0 }]
    set_pdnsim_net_voltage -net $net_name -voltage $level
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $out/$net_name.volt \
      -error_file $out/$net_name.errors

    # Worst instance that draws current, from the voltage file.
    set file [open $out/$net_name.volt]
    gets $file
    set worst -1.0
    set lines 0
    while { [gets $file line] >= 0 } {
      set fields [split $line ,]
      if { [llength $fields] < 6 } {
        close $file
        error "$out/$net_name.volt: unparsed line $line"
      }
      lassign [lrange $fields end-4 end] terminal layer_name x y volts
      set name [string map {\\ {}} [join [lrange $fields 0 end-5] ,]]
      if { ![string is double -strict $volts] || ![dict exists $power $name] } {
        close $file
        error "$out/$net_name.volt: unparsed line $line"
      }
      incr lines
      if { [dict get $power $name] <= 0 } {
        continue
      }
      set drop [expr { abs($level - $volts) }]
      if { $drop > $worst } {
        set worst $drop
        set worst_at [list $name $x $y]
      }
    }
    close $file
    if { $worst < 0 } {
      error "$out/$net_name.volt lists no instance that draws current"
    }
    lassign $worst_at name x y
    puts $summary [format "%s %.2f %.3f %s %.2f %.2f %.2f %d %d" $net_name [expr { 1000.0 * $worst }] \
      [expr { 100.0 * $worst / $supply_volts }] $name $x $y [expr { 1000.0 * [dict get $current $net_name] }] \
      [dict get $feed_count $net_name] $lines]
  }
  close $summary
} error] } {
  puts "FAIL strap drop stopped: $error"
  exit 1
}
exit 0
