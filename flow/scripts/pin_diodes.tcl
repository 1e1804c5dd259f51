# ANTENNA DIODES AT HARDENED BLOCKS
# The LEFs of the SRAMs and the abstracts of the partitions and the ADC carry no gate or wire
# figures that the router's antenna check could use, so a net that crosses such a block's edge can
# break the rule in the GDS while check_antennas passes: at an input the gates lie inside the block,
# at an output the driver that would protect the net does. pin_diodes puts one sg13g2_antennanp
# beside each signal input of every instance of the given masters and beside each standard-cell
# input that such an instance's outputs drive, and joins it to that pin's net, so that the router
# joins diode and gate on the lowest layers. The diodes are placed at the pin, or just outside the
# block's edge nearest to it, and left PLACED for the caller's detailed placement, with every other
# instance as the caller left it.
#   masters  names of the block masters
#   prefix   name prefix of the new instances (PREFIX_N)
# Returns the new instances. A net that held a diode of this prefix before the call gets none, so
# that a second call adds none.
set ::pin_diode_targets [dict create]

proc pin_diodes { masters prefix } {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $diode_master eq "NULL" } {
    utl::error FLW 861 "pin diodes: no sg13g2_antennanp in the libraries"
  }
  set diode_width [$diode_master getWidth]
  set diode_height [$diode_master getHeight]

  # Nets that hold a diode of this prefix already.
  set guarded [dict create]
  foreach inst [$block getInsts] {
    if { [string match ${prefix}_* [$inst getName]] } {
      set net [[$inst findITerm A] getNet]
      if { $net ne "NULL" } {
        dict set guarded [$net getName] 1
      }
    }
  }

  # TARGETS: a list of {iterm block-instance-or-empty}
  set targets {}
  set blocks 0
  foreach inst [$block getInsts] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } {
      continue
    }
    incr blocks
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set io [$mterm getIoType]
      if { $io eq "INPUT" } {
        lappend targets [list $iterm $inst]
      } elseif { $io eq "OUTPUT" } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          set load_master [$load_inst getMaster]
          if { [[$load getMTerm] getIoType] ne "INPUT" || ![$load_master isCore]
               || [$load_master getName] eq "sg13g2_antennanp" } {
            continue
          }
          lappend targets [list $load {}]
        }
      }
    }
  }
  if { $blocks == 0 } {
    utl::error FLW 862 "pin diodes: no instance of $masters"
  }

  set added {}
  set skipped 0
  set index 0
  while { [$block findInst ${prefix}_$index] ne "NULL" } {
    incr index
  }
  set seen [dict create]
  foreach target $targets {
    lassign $target iterm owner
    set net [$iterm getNet]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $guarded [$net getName]] || [dict exists $seen $key] } {
      incr skipped
      continue
    }
    dict set seen $key 1
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { $owner ne {} } {
      # Just outside the block's edge nearest to the pin.
      set box [$owner getBBox]
      set west [expr { $x - [$box xMin] }]
      set east [expr { [$box xMax] - $x }]
      set south [expr { $y - [$box yMin] }]
      set north [expr { [$box yMax] - $y }]
      set nearest [lindex [lsort -integer [list $west $east $south $north]] 0]
      if { $nearest == $south } {
        set y [expr { [$box yMin] - $diode_height }]
      } elseif { $nearest == $north } {
        set y [$box yMax]
      } elseif { $nearest == $west } {
        set x [expr { [$box xMin] - $diode_width }]
      } else {
        set x [$box xMax]
      }
    }
    set inst [odb::dbInst_create $block $diode_master ${prefix}_$index]
    incr index
    dict set ::pin_diode_targets [$inst getName] \
      [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend added $inst
  }
  puts "Pin diodes: [llength $added] sg13g2_antennanp at the pins of $blocks instances of $masters,\
    $skipped pins on nets that had one"
  return $added
}

# Reports how far detailed placement moved the diodes of the last pin_diodes calls from where they
# were put, and the farthest of them.
proc pin_diodes_report {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set sum 0.0
  set far 0.0
  set far_name ""
  dict for {name target} $::pin_diode_targets {
    lassign $target pin x y
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 863 "pin diodes: $name is gone"
    }
    lassign [$inst getLocation] now_x now_y
    set moved [expr { hypot($now_x - $x, $now_y - $y) / double($units) }]
    set sum [expr { $sum + $moved }]
    incr count
    if { $moved > $far } {
      set far $moved
      set far_name "$name at $pin"
    }
  }
  if { $count > 0 } {
    puts [format "Pin diodes: %d placed, moved %.1f um on average, at most %.1f um (%s)" \
      $count [expr { $sum / $count }] $far $far_name]
  }
}
