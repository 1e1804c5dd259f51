# SPARE CLUSTERS
# Needs pass and fail from the calling check. The roles and the tie scheme
# are the flow's (flow/scripts/spares.tcl).
source [file join [file dirname [info script]] .. flow scripts spares.tcl]

proc spare_physical { master } {
  return [regexp {^sg13g2_(fill|decap)} [$master getName]]
}

# The instance that drives NET, or "".
proc spare_net_driver { net } {
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

proc spare_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

# The instance that drives NET through the buffers and inverters of a clock
# tree, or "" where the net has no driver.
proc spare_clock_driver { net } {
  while { $net ne "NULL" } {
    set driver [spare_net_driver $net]
    if { $driver eq "" || ![spare_tree_cell $driver] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The port that NET hangs from through buffers and inverters, or "".
proc spare_clock_root { net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [spare_net_driver $net]
    if { $driver eq "" || ![spare_tree_cell $driver] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The clock gate of the spare flops (flow/scripts/spares.tcl, CLOCK GATE):
# placed, its enable and scan enable tied low by its own dont_touch tie, its
# clock from the port CLOCK through the tree alone. Returns the problems.
proc spare_gate_audit { block clock } {
  set gate [$block findInst spare_clock_gate]
  set tie [$block findInst spare_clock_tie]
  if { $gate eq "NULL" || $tie eq "NULL" } {
    return [list "no spare clock gate with its tie"]
  }
  set problems {}
  if { [[$gate getMaster] getName] ne $::spare_gate_master || [[$tie getMaster] getName] ne $::spare_tie_master } {
    lappend problems "the gate or its tie is of another cell"
  }
  foreach inst [list $gate $tie] {
    if { ![$inst isPlaced] } {
      lappend problems "[$inst getName] unplaced"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL"
           || [[$iterm getNet] getSigType] ne [$mterm getSigType]) } {
        lappend problems "[$inst getName]/[$mterm getName] off its supply"
      }
    }
  }
  set tie_net [[$tie findITerm L_LO] getNet]
  if { ![$tie isDoNotTouch] || $tie_net eq "NULL" || ![$tie_net isDoNotTouch] } {
    lappend problems "spare_clock_tie or its net not dont_touch"
  }
  foreach pin {GATE SCE} {
    set iterm [$gate findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [spare_clock_driver [$iterm getNet]] ne $tie } {
      lappend problems "gate/$pin not tied low by spare_clock_tie"
    }
  }
  set root [spare_clock_root [[$gate findITerm CLK] getNet]]
  if { $root ne $clock } {
    lappend problems "gate/CLK not on the port $clock through the tree"
  }
  return $problems
}

# USED SPARES
# A metal-only change lists the spare cells it has put to use in the file
# named by SPARE_USED, one a line. An input that such a change leaves on its
# cluster's tie as a constant is named cell/pin in SPARE_TIED_INPUTS. Without
# SPARE_USED every spare must be tied.
proc spare_used_cells { } {
  set used [dict create]
  if { ![info exists ::env(SPARE_USED)] } {
    return $used
  }
  if { [catch { open $::env(SPARE_USED) } handle] } {
    fail "cannot read the used spare list $::env(SPARE_USED)"
    return $used
  }
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if { $name ne "" } {
      dict set used $name 0
    }
  }
  close $handle
  return $used
}

proc spare_tied_inputs { } {
  if { ![info exists ::env(SPARE_TIED_INPUTS)] } {
    return {}
  }
  return $::env(SPARE_TIED_INPUTS)
}

proc spare_tie_cell { inst } {
  return [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]
}

# What drives an input of a used spare: tie, cell, port or "".
proc spare_source_kind { net } {
  if { $net eq "NULL" } {
    return ""
  }
  set driver [spare_net_driver $net]
  if { $driver ne "" } {
    return [expr { [spare_tie_cell $driver] ? "tie" : "cell" }]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return port
    }
  }
  return ""
}

proc spare_load_count { net iterm } {
  if { $net eq "NULL" } {
    return 0
  }
  set loads 0
  foreach other [$net getITerms] {
    if { $other ne $iterm && [$other isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr loads
    }
  }
  return $loads
}

# Clusters by prefix, each a dict of role to instance.
proc spare_clusters { block } {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^(spare_(?:r\d+c\d+|g\d+))_([a-z]+\d*)$} [$inst getName] -> prefix role] } {
      dict set clusters $prefix $role $inst
    }
  }
  return $clusters
}

# Checks the cells and ties of every cluster, and returns the centres. USED
# is a dict whose keys are the used cells, and each is set to 1 once seen.
proc spare_audit { block clusters { used {} } { tied {} } } {
  set ties [spare_tie_count]
  set roles {}
  foreach { role name } $::spare_roles {
    lappend roles $role $name
  }
  for { set tie 0 } { $tie < $ties } { incr tie } {
    lappend roles tie$tie $::spare_tie_master
  }

  set centres {}
  set broken {}
  dict for { prefix members } $clusters {
    set problems {}
    set x1 1e18
    set y1 1e18
    set x2 -1e18
    set y2 -1e18
    foreach { role name } $roles {
      if { ![dict exists $members $role] } {
        lappend problems "no $role"
        continue
      }
      set inst [dict get $members $role]
      if { [[$inst getMaster] getName] ne $name } {
        lappend problems "$role is [[$inst getMaster] getName]"
      }
      if { ![$inst isPlaced] } {
        lappend problems "$role unplaced"
        continue
      }
      if { $role ne "flop" && ![$inst isDoNotTouch] } {
        lappend problems "$role not dont_touch"
      }
      set in_use [expr { ![string match tie* $role] && [dict exists $used [$inst getName]] }]
      if { $in_use } {
        dict set used [$inst getName] 1
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$mterm getSigType] } {
            lappend problems "$role/[$mterm getName] off its supply"
          }
          continue
        }
        set net [$iterm getNet]
        set pin [$mterm getName]
        if { $in_use && [$mterm getIoType] eq "INPUT" } {
          set kind [spare_source_kind $net]
          if { "[$inst getName]/$pin" in $tied } {
            set driver [expr { $net eq "NULL" ? "" : [spare_net_driver $net] }]
            if { $driver eq "" || ![string match ${prefix}_tie* [$driver getName]] } {
              lappend problems "$role/$pin of a used spare is to stay tied but is not on its cluster's tie"
            }
          } elseif { $kind eq "tie" } {
            lappend problems "$role/$pin of a used spare on a tie"
          } elseif { $kind eq "" } {
            lappend problems "$role/$pin of a used spare undriven"
          }
          continue
        }
        if { $in_use && [$mterm getIoType] eq "OUTPUT" } {
          if { [spare_load_count $net $iterm] == 0 } {
            lappend problems "$role/$pin of a used spare drives no load"
          }
          continue
        }
        if { [$mterm getIoType] eq "INPUT" } {
          set driver ""
          if { $net ne "NULL" } {
            foreach other [$net getITerms] {
              if { [$other isOutputSignal] } {
                set driver [[$other getInst] getName]
              }
            }
          }
          if { $role eq "flop" && [$mterm getName] eq "CLK" } {
            set source [spare_clock_driver $net]
            if { $source eq "" || [$source getName] ne "spare_clock_gate" } {
              lappend problems "flop/CLK not under the spare clock gate"
            }
          } elseif { ![string match ${prefix}_tie* $driver] } {
            lappend problems "$role/[$mterm getName] not tied in its cluster"
          }
        } elseif { [$mterm getIoType] eq "OUTPUT" && ![string match tie* $role] } {
          if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
            lappend problems "$role/[$mterm getName] drives logic"
          }
        }
      }
      set box [$inst getBBox]
      set x1 [expr { min($x1, [$box xMin]) }]
      set y1 [expr { min($y1, [$box yMin]) }]
      set x2 [expr { max($x2, [$box xMax]) }]
      set y2 [expr { max($y2, [$box yMax]) }]
    }
    if { [llength $problems] > 0 } {
      lappend broken "$prefix: [join $problems {, }]"
    } else {
      lappend centres [list $prefix [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }]]
    }
  }
  return [list $centres $broken $used]
}

# Largest Manhattan distance, in um, from a standard cell whose centre lies
# in REGION (um, or "" for all) to the nearest cluster centre.
proc spare_reach { block centres region } {
  set dbu [$block getDbUnitsPerMicron]
  if { $region ne "" } {
    lassign $region rx1 ry1 rx2 ry2
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [spare_physical $master] || [string match spare_* [$inst getName]] } {
      continue
    }
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    if { $region ne "" } {
      set ux [expr { $x / $dbu }]
      set uy [expr { $y / $dbu }]
      if { $ux < $rx1 || $ux > $rx2 || $uy < $ry1 || $uy > $ry2 } {
        continue
      }
    }
    incr counted
    set nearest 1e18
    foreach centre $centres {
      lassign $centre prefix cx cy
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  return [list [expr { $worst / $dbu }] $worst_name $counted]
}

# The whole check: the spare clock gate whole and clocked from the port
# CLOCK, PLANNED grid clusters and at most a tenth as many gap clusters, every
# cluster whole, and every standard cell of REGION within REACH um
# (Manhattan, centre to centre) of one.
proc spare_check { block planned reach region { clock clk } } {
  set problems [spare_gate_audit $block $clock]
  if { [llength $problems] == 0 } {
    pass "spare clock gate tied off and clocked from $clock"
  } else {
    fail "spare clock gate broken: [join $problems {, }]"
  }
  set clusters [spare_clusters $block]
  set tied [spare_tied_inputs]
  lassign [spare_audit $block $clusters [spare_used_cells] $tied] centres broken used
  set count [dict size $clusters]
  set grid 0
  foreach prefix [dict keys $clusters] {
    if { [string match spare_r* $prefix] } {
      incr grid
    }
  }
  set gaps [expr { $count - $grid }]
  if { [llength $broken] > 0 } {
    fail "[llength $broken] of $count spare clusters broken: [lrange $broken 0 2]"
  } elseif { [dict size $used] == 0 } {
    pass "$count spare clusters, each whole, tied and dont_touch"
  } else {
    pass [format "%d spare clusters, each whole and dont_touch, tied but for %d used cells that are driven and loaded (%d input%s left tied)" \
      $count [dict size $used] [llength $tied] [expr { [llength $tied] == 1 ? "" : "s" }]]
  }

  # Listed names that are no spare logic cell, and tied inputs of unlisted cells.
  set strays {}
  dict for { name seen } $used {
    if { !$seen } {
      lappend strays $name
    }
  }
  foreach entry $tied {
    if { ![dict exists $used [file dirname $entry]] } {
      lappend strays $entry
    }
  }
  if { [llength $strays] > 0 } {
    fail "listed as used but no spare logic cell in use: [lrange $strays 0 4]"
  }
  set allowed [expr { ($planned + 9) / 10 }]
  if { $grid == $planned && $gaps <= $allowed } {
    pass "$grid grid and $gaps gap spare clusters, planned $planned and at most $allowed"
  } else {
    fail "$grid grid and $gaps gap spare clusters, planned $planned and at most $allowed"
  }
  if { [llength $centres] == 0 } {
    fail "no whole spare cluster to measure the distance to"
    return
  }
  lassign [spare_reach $block $centres $region] worst name counted
  if { $counted == 0 } {
    fail "no standard cell in the spare region"
  } elseif { $worst <= $reach } {
    pass [format "each of %d standard cells within %.1f um of a spare cluster (limit %.0f, farthest %s)" \
      $counted $worst $reach $name]
  } else {
    fail [format "%s is %.1f um from the nearest spare cluster, limit %.0f um" $name $worst $reach]
  }
}
