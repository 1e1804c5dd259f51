# SPARE CLUSTER
# Cells of one cluster, by role. Every input is tied low through the cluster's
# own tie cells, at most eight pins a tie (the library's fanout limit).
set ::spare_roles {
  inv0  sg13g2_inv_1
  inv1  sg13g2_inv_1
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0  sg13g2_nor2_1
  nor1  sg13g2_nor2_1
  aoi   sg13g2_a21oi_1
  oai   sg13g2_o21ai_1
  mux   sg13g2_mux2_1
  xor   sg13g2_xor2_1
  buf   sg13g2_buf_1
  flop  sg13g2_sdfrbpq_1
}
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_fanout 8

# The spare flops' clock gate, one for a level: its enable and scan enable are
# tied low through a tie cell of its own (flow/scripts/spares.tcl, CLOCK GATE).
set ::spare_gate_master sg13g2_slgcp_1

proc spare_input_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_tie_count { { db "" } } {
  if { $db eq "" } {
    set db [ord::get_db]
  }
  set inputs 0
  foreach { role name } $::spare_roles {
    incr inputs [llength [spare_input_pins [$db findMaster $name]]]
  }
  return [expr { ($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout }]
}

# Area of one cluster with its ties, in um2.
proc spare_cluster_area { { db "" } } {
  if { $db eq "" } {
    set db [ord::get_db]
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  set masters {}
  foreach { role name } $::spare_roles {
    lappend masters $name
  }
  for { set tie 0 } { $tie < [spare_tie_count $db] } { incr tie } {
    lappend masters $::spare_tie_master
  }
  foreach name $masters {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 950 "spare cell $name is not in the library"
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  return $area
}

# Area of the clock gate with its tie, in um2.
proc spare_gate_area { { db "" } } {
  if { $db eq "" } {
    set db [ord::get_db]
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach name [list $::spare_gate_master $::spare_tie_master] {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 954 "spare cell $name is not in the library"
    }
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  return $area
}

# GRID
# Nodes on the even points of a grid over REGION whose steps are at most
# PITCH: every point of the region then lies within one step (Manhattan) of a
# node. A node in a keep-out or off the region moves to the nearest free point
# of its own diamond; a diamond that holds no free point gets no node.
proc spare_inside { x y boxes } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      return 1
    }
  }
  return 0
}

proc spare_sites { region pitch keepouts } {
  lassign $region rx1 ry1 rx2 ry2
  set columns [expr { int(ceil(($rx2 - $rx1) / $pitch)) }]
  set rows [expr { int(ceil(($ry2 - $ry1) / $pitch)) }]
  set step_x [expr { ($rx2 - $rx1) / $columns }]
  set step_y [expr { ($ry2 - $ry1) / $rows }]

  # Nodes stay 15 um inside the region, clear of its edge rows.
  set inner [list [expr { $rx1 + 15 }] [expr { $ry1 + 15 }] [expr { $rx2 - 15 }] [expr { $ry2 - 15 }]]
  set sites {}
  for { set row 0 } { $row <= $rows } { incr row } {
    for { set column [expr { $row % 2 }] } { $column <= $columns } { incr column 2 } {
      set x [expr { $rx1 + $column * $step_x }]
      set y [expr { $ry1 + $row * $step_y }]

      # Free points of the diamond, on a sample of 24 steps each way.
      set best ""
      set best_distance 1e18
      for { set i -12 } { $i <= 12 } { incr i } {
        for { set j -12 } { $j <= 12 } { incr j } {
          if { abs($i) + abs($j) > 12 } {
            continue
          }
          set px [expr { $x + $i * $step_x / 12.0 }]
          set py [expr { $y + $j * $step_y / 12.0 }]
          lassign $inner ix1 iy1 ix2 iy2
          if { $px < $ix1 || $px > $ix2 || $py < $iy1 || $py > $iy2 || [spare_inside $px $py $keepouts] } {
            continue
          }
          set distance [expr { abs($px - $x) + abs($py - $y) }]
          if { $distance < $best_distance } {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
      if { $best eq "" } {
        continue
      }
      lappend sites [list $row $column {*}$best]
    }
  }
  return $sites
}

# CLOCK GATE
# Sign-off requires every register to be clocked in some mode, so a spare
# flop's clock pin can't be tied. The flops are clocked instead from CLOCK,
# the root net of the main clock, through one clock gate whose enable and scan
# enable are tied low: the tree reaches them as any other register, and their
# clock pins stay still, as tied pins would (run b33, with the flops on the
# root net, spent 0.38 mW in their clock pins alone). The gate goes two rows
# above the grid node nearest the middle of the grid, and detailed placement
# legalizes it. Returns the gated net, which the tree builder buffers, and
# what is to be dont_touch: the gate's tie and the tie net. The gate itself is
# left free as the flops are, since the tree builder moves its clock pin onto
# the tree (run b35 stopped on a dont_touch gate).
proc spare_clock_gate { sites clock } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr { round(3.78 * $dbu) }]

  set mean_x 0.0
  set mean_y 0.0
  foreach site $sites {
    set mean_x [expr { $mean_x + [lindex $site 2] / double([llength $sites]) }]
    set mean_y [expr { $mean_y + [lindex $site 3] / double([llength $sites]) }]
  }
  set best ""
  set best_distance 1e18
  foreach site $sites {
    lassign $site row column x y
    set distance [expr { abs($x - $mean_x) + abs($y - $mean_y) }]
    if { $distance < $best_distance } {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  lassign $best x y

  set gate [odb::dbInst_create $block [$db findMaster $::spare_gate_master] spare_clock_gate]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_clock_tie]
  if { $gate eq "NULL" || $tie eq "NULL" } {
    utl::error FLW 955 "cannot create the spare clock gate"
  }
  $gate setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) + 2 * $row_height }]
  $gate setPlacementStatus PLACED
  $tie setLocation [expr { round($x * $dbu) - [[$tie getMaster] getWidth] }] \
    [expr { round($y * $dbu) + 2 * $row_height }]
  $tie setPlacementStatus PLACED

  set tie_net [odb::dbNet_create $block spare_clock_tie_lo]
  [$tie findITerm L_LO] connect $tie_net
  [$gate findITerm GATE] connect $tie_net
  [$gate findITerm SCE] connect $tie_net
  [$gate findITerm CLK] connect $clock
  set gated [odb::dbNet_create $block spare_clock]
  [$gate findITerm GCLK] connect $gated
  return [list $gated [list $tie $tie_net]]
}

# INSERTION
# Cells go in two rows around the site, ties first, and the flow's detailed
# placement legalizes them with the rest. Returns the cell count and what is
# to be dont_touch: every cell but the flop, which the tree builder would stop
# on, and the tie nets. The flop's clock pin goes on CLOCK, the spare clock
# gate's output.
proc spare_insert { sites clock } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr { round(3.78 * $dbu) }]
  set tie_master [$db findMaster $::spare_tie_master]
  set ties [spare_tie_count]
  set created 0
  set touch {}

  foreach site $sites {
    lassign $site row column x y
    if { $row eq "g" } {
      set prefix [format "spare_g%02d" $column]
    } else {
      set prefix [format "spare_r%02dc%02d" $row $column]
    }
    set cells {}
    for { set tie 0 } { $tie < $ties } { incr tie } {
      lappend cells tie$tie $tie_master
    }
    foreach { role name } $::spare_roles {
      lappend cells $role [$db findMaster $name]
    }

    # Two rows of about equal width.
    set total 0
    foreach { role master } $cells {
      incr total [$master getWidth]
    }
    set origin_x [expr { round($x * $dbu) - $total / 4 }]
    set origin_y [expr { round($y * $dbu) - $row_height }]
    set cursor 0
    set line 0
    set tie_nets {}
    set pending {}
    foreach { role master } $cells {
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      if { $inst eq "NULL" } {
        utl::error FLW 951 "cannot create ${prefix}_$role"
      }
      if { $line == 0 && $cursor + [$master getWidth] > $total / 2 } {
        set line 1
        set cursor 0
      }
      $inst setLocation [expr { $origin_x + $cursor }] [expr { $origin_y + $line * $row_height }]
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      incr created

      if { [string match tie* $role] } {
        set net [odb::dbNet_create $block ${prefix}_${role}_lo]
        [$inst findITerm L_LO] connect $net
        lappend tie_nets $net
      } else {
        foreach pin [spare_input_pins $master] {
          if { $role eq "flop" && $pin eq "CLK" } {
            [$inst findITerm CLK] connect $clock
          } else {
            lappend pending [$inst findITerm $pin]
          }
        }
      }
      if { $role ne "flop" } {
        lappend touch $inst
      }
    }

    # Eight inputs to a tie.
    set index 0
    foreach iterm $pending {
      $iterm connect [lindex $tie_nets [expr { $index / $::spare_tie_fanout }]]
      incr index
    }
    foreach net $tie_nets {
      lappend touch $net
    }
  }

  return [list $created $touch]
}

# GAPS
# Nodes snapped out of keep-outs can leave cells farther than PITCH from every
# node, for example in the ADC register strip. Each such cell, taken from the
# south-west, gets a node of its own at the nearest free point.
proc spare_gaps { sites region keepouts pitch } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $region rx1 ry1 rx2 ry2
  set nodes {}
  foreach site $sites {
    lappend nodes [lrange $site 2 3]
  }

  set uncovered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]
         || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $x < $rx1 || $x > $rx2 || $y < $ry1 || $y > $ry2 } {
      continue
    }
    set near 0
    foreach node $nodes {
      lassign $node nx ny
      if { abs($x - $nx) + abs($y - $ny) <= $pitch } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend uncovered [list $x $y]
    }
  }
  set uncovered [lsort -real -index 0 [lsort -real -index 1 $uncovered]]

  set extras {}
  while { [llength $uncovered] > 0 } {
    lassign [lindex $uncovered 0] x y
    set best ""
    for { set step 0 } { $step <= 40 && $best eq "" } { incr step } {
      foreach { dx dy } { 0 1 0 -1 1 0 -1 0 } {
        set px [expr { $x + $dx * 5.0 * $step }]
        set py [expr { $y + $dy * 5.0 * $step }]
        if { $px > $rx1 + 15 && $px < $rx2 - 15 && $py > $ry1 + 15 && $py < $ry2 - 15
             && ![spare_inside $px $py $keepouts] } {
          set best [list $px $py]
          break
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 953 [format "spares: no free point within 200 um of the cell at (%.1f %.1f)" $x $y]
    }
    lappend extras [list g [llength $extras] {*}$best]
    lassign $best nx ny
    set left {}
    foreach point $uncovered {
      lassign $point px py
      if { abs($px - $nx) + abs($py - $ny) > $pitch } {
        lappend left $point
      }
    }
    set uncovered $left
  }
  return $extras
}

# Grid clusters against the number that the outline planned, then the gap
# clusters, which the outline does not foresee.
proc spare_place { region pitch keepouts planned clock } {
  set sites [spare_sites $region $pitch $keepouts]
  set count [llength $sites]
  if { $count != $planned } {
    utl::error FLW 952 "the spare grid has $count clusters, the outline planned $planned"
  }
  set gaps [spare_gaps $sites $region $keepouts $pitch]
  lassign [spare_clock_gate $sites $clock] gated gate_touch
  lassign [spare_insert [concat $sites $gaps] $gated] cells touch

  # Supplies first: global_connect leaves dont_touch cells open.
  global_connect
  foreach object [concat $gate_touch $touch] {
    $object setDoNotTouch 1
  }
  puts [format "Spares: %d grid and %d gap clusters, %d cells and a clock gate, steps of at most %.0f um over (%.2f %.2f) to (%.2f %.2f)" \
    $count [llength $gaps] $cells $pitch {*}$region]
}
