# CHAIN ENDS
# A flop whose D comes straight from a tie, a port or another flop may be a
# synchronizer's first stage. No chain ends on one, because its Q would then
# reach scan_out without a second stage.
proc signal_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" } {
      return none
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

proc may_end_chain { inst } {
  if { [string match -nocase *sync* [$inst getName]] } {
    return 0
  }
  set source [signal_source [$inst findITerm D]]
  if { $source in {port none} || [regexp {^sg13g2_(tie|s?df)} $source] } {
    return 0
  }
  return 1
}

# PORT NETS
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

# Drivers left without loads (the RTL's tie cells on scan_out, and any port
# buffer in front of them) are removed back to the first gate with other loads.
proc remove_dead_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" } {
      return
    }
    set input "NULL"
    if { [regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      set input [[$driver findITerm A] getNet]
    } elseif { ![regexp {^sg13g2_tie} [[$driver getMaster] getName]] } {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc place_at_port { block inst port } {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ORDER BY LOCATION
# A serpentine through stripes of four rows from north to south, so every
# shift hop is short.
proc serpentine { block insts } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stripe_height [expr { 4 * 3.78 * $dbu }]
  set die_top [[$block getDieArea] yMax]
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr { int(($die_top - $y) / $stripe_height) }]
    set key [expr { $stripe % 2 ? -$x : $x }]
    lappend entries [list $stripe $key [$inst getName]]
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# STITCH
# Links the flops of one segment from the net first_net to the port
# out_port, with a buffer at the port, moving a flop that may end the
# chain to the end. Returns the members in shift order.
proc stitch_segment { block chain members first_net out_port report } {
  set last [expr { [llength $members] - 1 }]
  set pick $last
  while { $pick >= 0 && ![may_end_chain [$block findInst [lindex $members $pick]]] } {
    incr pick -1
  }
  if { $pick < 0 } {
    utl::error FLW 905 "Chain $chain has no flop that may end it"
  }
  if { $pick != $last } {
    set end [lindex $members $pick]
    set members [concat [lreplace $members $pick $pick] [list $end]]
  }

  set previous $first_net
  set position 0
  foreach name $members {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] ne "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
    }
    set previous [$output getNet]
    puts $report "$chain $position $name"
    incr position
  }

  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    set old_name [$old getName]
    $bterm disconnect
    remove_dead_drivers $old

    # A net that stays behind under the port's name would be taken for the
    # port in the written Verilog, with two drivers.
    set left [$block findNet $old_name]
    if { $left ne "NULL" && [llength [$left getBTerms]] == 0 } {
      $left rename "scan_chain_${chain}_head"
    }
  }
  set port_side [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $bterm connect $port_side
  set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set output [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$output findITerm A] connect $previous
  [$output findITerm X] connect $port_side
  place_at_port $block $output $out_port
  return $members
}

# Buffers a scan input port and returns the net behind the buffer.
proc scan_input { block chain port } {
  set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set input [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$input findITerm A] connect [port_net $block $port]
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$input findITerm X] connect $net
  place_at_port $block $input $port
  return $net
}
