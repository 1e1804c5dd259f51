# A strap of net other that crosses the box on layer is cut around it, with
# its vias up to that layer and its port pin shapes there.
proc cut_crossing_straps { block other x1 y1 x2 y2 layer gap } {
  set cut_x1 [expr { $x1 - $gap }]
  set cut_x2 [expr { $x2 + $gap }]
  foreach swire [$other getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox xMax] <= $cut_x1 || [$sbox xMin] >= $cut_x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2 } {
        continue
      }
      if { [$sbox isVia] } {
        if { [$sbox getTechVia] ne "NULL" && [[$sbox getTechVia] getTopLayer] == $layer } {
          odb::dbSBox_destroy $sbox
        } elseif { [$sbox getBlockVia] ne "NULL" && [[$sbox getBlockVia] getTopLayer] == $layer } {
          odb::dbSBox_destroy $sbox
        }
        continue
      }
      if { [$sbox getTechLayer] != $layer } {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      lassign $box bx1 by1 bx2 by2
      if { $bx1 < $cut_x1 } {
        odb::dbSBox_create $swire $layer $bx1 $by1 $cut_x1 $by2 $shape
      }
      if { $bx2 > $cut_x2 } {
        odb::dbSBox_create $swire $layer $cut_x2 $by1 $bx2 $by2 $shape
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      puts [format "ADC supply: %s strap cut from %.1f to %.1f um at y %.1f um" [$other getName] \
        [expr { $cut_x1 / double($dbu) }] [expr { $cut_x2 / double($dbu) }] [expr { $by1 / double($dbu) }]]
    }
  }

  foreach bterm [$other getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set crossed 0
      foreach box [$bpin getBoxes] {
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $coords bx1 by1 bx2 by2
        if { [$box getTechLayer] == $layer && $bx2 > $cut_x1 && $bx1 < $cut_x2 && $by2 > $y1 && $by1 < $y2 } {
          set crossed 1
          if { $bx1 < $cut_x1 } {
            lappend boxes [list [$box getTechLayer] $bx1 $by1 $cut_x1 $by2]
          }
          if { $bx2 > $cut_x2 } {
            lappend boxes [list [$box getTechLayer] $cut_x2 $by1 $bx2 $by2]
          }
        } else {
          lappend boxes [list [$box getTechLayer] {*}$coords]
        }
      }
      if { !$crossed } {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}

