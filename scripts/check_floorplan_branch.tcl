proc setting { name } {
  global config_text
  if { ![regexp -line "^(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $config_text -> value] } {
    fail "flow setting $name is missing from $::config"
    return ""
  }
  return $value
}

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "PASS $message"
}

proc microns { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

set placed [expr { [info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/pimc_branch/placed.odb" }]
set floorplan [expr { [info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/pimc_branch/floorplan.odb" }]
set config [expr { [info exists ::env(BRANCH_CONFIG)] ? $::env(BRANCH_CONFIG) : "flow/pimc_branch/config.mk" }]
foreach file [list $placed $floorplan $config] {
  if { ![file readable $file] } {
    puts "FAIL cannot read $file"
    exit 1
  }
}
set handle [open $config]
set config_text [read $handle]
close $handle

# FLOW SETTINGS
set target_util [setting BRANCH_UTIL]
set halo [setting BRANCH_SRAM_HALO]
set west_limit [setting BRANCH_SRAM_WEST]
set pin_span [setting BRANCH_PIN_SPAN]
set chain_count [setting SCAN_CHAINS]
set spare_planned [setting BRANCH_SPARE_CLUSTERS]
set max_layer [setting MAX_ROUTING_LAYER]
if { $max_layer eq "Metal5" } {
  pass "flow routes signals up to Metal5"
} else {
  fail "MAX_ROUTING_LAYER is $max_layer, not Metal5"
}
if { $failures > 0 } {
  exit 1
}

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# The spare clusters and their clock gate come after global placement, and
# count here as planned.
source [file join [file dirname [info script]] spare_check.tcl]
set spare_area [expr { $spare_planned * [spare_cluster_area $floorplan_db] + [spare_gate_area $floorplan_db] }]
set util [expr { ($used + $spare_area) / $core_area }]
set summary [format "utilization at floorplan %.1f%% with %d spare clusters (%.0f um2)" \
  [expr { 100 * $util }] $spare_planned $spare_area]
if { abs($util - $target_util) <= 0.03 } {
  pass [format "%s, target %.0f%%" $summary [expr { 100 * $target_util }]]
} else {
  fail [format "%s, target %.0f%% +- 3" $summary [expr { 100 * $target_util }]]
}
# OUTLINE
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr { [$die dx] / double([$die dy]) }]
if { abs($aspect - 1.5) <= 0.005 } {
  pass [format "outline %.2f x %.2f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]
} else {
  fail [format "outline aspect %.4f, not 3:2" $aspect]
}

if { [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] eq "Metal5" } {
  pass "database routes signals up to Metal5"
} else {
  fail "database routing layers end above or below Metal5"
}

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend srams $inst
  }
}
if { [llength $srams] == 4 } {
  pass "4 SRAMs"
} else {
  fail "[llength $srams] SRAMs, expected 4"
}
set north 0
set south 0
foreach sram $srams {
  set box [$sram getBBox]
  set name [$sram getName]
  set orient [$sram getOrient]
  set place [format "(%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]]]
  if { [$sram getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "SRAM $name is not fixed ([$sram getPlacementStatus])"
  }
  if { [$box xMax] - [$die xMin] > $west_limit * $dbu } {
    fail "SRAM $name at $place reaches beyond the western $west_limit um"
  }
  if { $orient eq "R0" && [$box yMax] == [$core yMax] } {
    incr north
  } elseif { $orient eq "MX" && [$box yMin] == [$core yMin] } {
    incr south
  } else {
    fail "SRAM $name $orient at $place is neither R0 on the north edge nor MX on the south edge"
  }
}
if { $north == 2 && $south == 2 } {
  pass "2 SRAMs R0 along the north edge, 2 MX along the south edge, within the western $west_limit um"
} else {
  fail "$north SRAMs R0 on the north edge and $south MX on the south edge, expected 2 and 2"
}

# HALOS
set margin [expr { round($halo * $dbu) }]
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if { [$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
      && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin } {
      lappend intruders [$inst getName]
    }
  }
}
if { [llength $intruders] == 0 } {
  pass "no cell within $halo um of an SRAM"
} else {
  fail "[llength $intruders] cells within $halo um of an SRAM: [lrange $intruders 0 4]"
}

# PINS
set strays {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend strays "[$bterm getName] (unplaced)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box xMax] != [$die xMax] || [$box yMin] < [$die yMax] - $pin_span * $dbu
           || $layer ni {Metal2 Metal3} } {
        lappend strays [format "%s (%s at %.2f %.2f)" [$bterm getName] $layer \
          [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
}
if { [llength $strays] == 0 } {
  pass "every signal pin on Metal2 or Metal3 at the east edge within the northern $pin_span um"
} else {
  fail "[llength $strays] pins off the east edge group: [lrange $strays 0 4]"
}

# SPARES
spare_check $block $spare_planned 150 ""

# SCAN CHAINS
# The spare flops stay out of the chains.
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
if { [llength $plain] == 0 } {
  pass "every flop ($scan_flops) is a scan flop, and $spare_flops spare flops lie outside the chains"
} else {
  fail "[llength $plain] flops without scan: [lrange $plain 0 4]"
}

set visited 0
set complete 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set length [trace_chain $block $chain [$bterm getNet] "scan_in\[$chain\]" "scan_out\[$chain\]" $scan_flops]
  if { $length > 0 } {
    incr complete
    incr visited $length
  }
}
if { $complete == $chain_count && $visited == $scan_flops } {
  pass "$chain_count scan chains hold all $scan_flops scan flops"
} else {
  fail "$complete of $chain_count chains complete, holding $visited of $scan_flops scan flops"
}

if { $failures > 0 } {
  puts "check_floorplan_branch: $failures failures"
  exit 1
}
puts "check_floorplan_branch: all checks passed"
exit 0
