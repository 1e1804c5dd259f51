# Writes a copy of a placed database with its spare clusters damaged:
# quadrant removes every spare cluster cell of the north-east quarter of the
# spare area, untied disconnects one input of one cluster, unpowered one supply
# pin, ungated puts one spare flop on the clock gate's own clock net, and
# enabled disconnects the clock gate's enable from its tie.
#
# The cases of a database with used spares take the list of used cells from
# DAMAGE_USED and the inputs they keep on a tie from DAMAGE_TIED, and leave
# dont_touch as they found it: moved puts an input of an unused spare on a
# used cell's output, retied puts an input of a used cell back on its tie,
# undriven disconnects one, unloaded takes every load off a used cell's
# output, and loosened moves a kept tie input onto logic.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# Clears dont_touch on INST and its nets, and returns what had it.
proc release { inst } {
  set held {}
  foreach object [list $inst {*}[lmap iterm [$inst getITerms] { $iterm getNet }]] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  return $held
}

proc hold { objects } {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

proc signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc used_cells { } {
  set handle [open $::env(DAMAGE_USED)]
  set names [lsort [regexp -all -inline {\S+} [read $handle]]]
  close $handle
  return $names
}

proc cluster_of { name } {
  regexp {^(spare_(?:r\d+c\d+|g\d+))_} $name -> prefix
  return $prefix
}

# The first input of a used cell that is not to stay tied.
proc free_input { block names } {
  set tied [expr { [info exists ::env(DAMAGE_TIED)] ? $::env(DAMAGE_TIED) : "" }]
  foreach name $names {
    foreach iterm [signal_pins [$block findInst $name] input] {
      if { [pin_name $iterm] ni $tied } {
        return $iterm
      }
    }
  }
  puts "FAIL no used spare input to damage"
  exit 1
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
  moved {
    set used [used_cells]
    set anchor [$block findInst [lindex $used 0]]
    set prefix [cluster_of [$anchor getName]]
    set logic [[lindex [signal_pins $anchor output] 0] getNet]
    set victim ""
    foreach inst $spares {
      set name [$inst getName]
      if { [string match ${prefix}_* $name] && $name ni $used && ![regexp {_(tie\d+|flop)$} $name] } {
        set victim $inst
        break
      }
    }
    set iterm [lindex [signal_pins $victim input] 0]
    set held [release $victim]
    $iterm disconnect
    $iterm connect $logic
    hold $held
    puts "damage: unused [pin_name $iterm] on [$logic getName]"
  }
  retied {
    set iterm [free_input $block [used_cells]]
    set tie [$block findNet "[cluster_of [[$iterm getInst] getName]]_tie0_lo"]
    set held [release [$iterm getInst]]
    if { [$tie isDoNotTouch] } {
      lappend held $tie
      $tie setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $tie
    hold $held
    puts "damage: used [pin_name $iterm] back on [$tie getName]"
  }
  undriven {
    set iterm [free_input $block [lrange [used_cells] 1 end]]
    set held [release [$iterm getInst]]
    $iterm disconnect
    hold $held
    puts "damage: used [pin_name $iterm] disconnected"
  }
  unloaded {
    # A cell whose loads are all outside the spares, so that no other used
    # cell is left undriven.
    set output ""
    foreach name [used_cells] {
      set candidate [lindex [signal_pins [$block findInst $name] output] 0]
      set loads [lsearch -all -inline -not -exact [[$candidate getNet] getITerms] $candidate]
      if { [llength $loads] > 0 && [llength [lsearch -all -inline -glob [lmap load $loads { [$load getInst] getName }] spare_*]] == 0 } {
        set output $candidate
        break
      }
    }
    if { $output eq "" } {
      puts "FAIL no used spare drives logic outside the spares alone"
      exit 1
    }
    set net [$output getNet]
    foreach load $loads {
      set held [release [$load getInst]]
      $load disconnect
      hold $held
    }
    puts "damage: [llength $loads] loads taken off [pin_name $output] ([$net getName])"
  }
  loosened {
    set entry [lindex $::env(DAMAGE_TIED) 0]
    set inst [$block findInst [file dirname $entry]]
    set iterm [$inst findITerm [file tail $entry]]
    set logic ""
    foreach other [signal_pins $inst input] {
      if { $other ne $iterm && ![string match spare_* [[$other getNet] getName]] } {
        set logic [$other getNet]
        break
      }
    }
    set held [release $inst]
    $iterm disconnect
    $iterm connect $logic
    hold $held
    puts "damage: kept tie input $entry on [$logic getName]"
  }
  default {
    puts "FAIL unknown damage $::env(DAMAGE)"
    exit 1
  }
}
write_db $::env(DAMAGE_OUT)
