# Writes a copy of a placed database with its spare clusters damaged:
# quadrant removes every spare cluster cell of the north-east quarter of the
# spare area, untied disconnects one input of one cluster, unpowered one supply
# pin, ungated puts one spare flop on the clock gate's own clock net, and
# enabled disconnects the clock gate's enable from its tie.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

proc release { inst } {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match spare_clock_* [$inst getName]] } {
    lappend spares $inst
  }
}
if { [llength $spares] == 0 } {
  puts "FAIL no spare cells in $::env(DAMAGE_IN)"
  exit 1
}

switch $::env(DAMAGE) {
  quadrant {
    set xs {}
    set ys {}
    foreach inst $spares {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set middle_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set middle_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    set removed 0
    foreach inst $spares {
      lassign [$inst getLocation] x y
      if { $x > $middle_x && $y > $middle_y } {
        release $inst
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "damage: removed $removed of [llength $spares] spare cells"
  }
  untied {
    set victim ""
    foreach inst $spares {
      if { [string match *_nand0 [$inst getName]] } {
        set victim $inst
        break
      }
    }
    release $victim
    [$victim findITerm A] disconnect
    puts "damage: [$victim getName]/A disconnected"
  }
  unpowered {
    foreach inst $spares {
      if { [string match *_xor [$inst getName]] } {
        release $inst
        [$inst findITerm VDD] disconnect
        puts "damage: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  ungated {
    set gate [$block findInst spare_clock_gate]
    foreach inst $spares {
      if { [string match *_flop [$inst getName]] } {
        release $inst
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [[$gate findITerm CLK] getNet]
        puts "damage: [$inst getName]/CLK on [[$clock getNet] getName]"
        break
      }
    }
  }
  enabled {
    set gate [$block findInst spare_clock_gate]
    release $gate
    [$gate findITerm GATE] disconnect
    puts "damage: spare_clock_gate/GATE disconnected"
  }
  default {
    puts "FAIL unknown damage $::env(DAMAGE)"
    exit 1
  }
}
write_db $::env(DAMAGE_OUT)
