set handoff $::env(HANDOFF_DIR)
set level $::env(READBACK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LEF AND LIBERTY
# The typical views, with the kit's cells under the level and the level's own
# abstract, which the level's netlist is then compared with.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
switch $level {
  pimc_branch {
    read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    set blocks {}
  }
  pimc {
    read_lef $handoff/pimc_branch/pimc_branch.lef
    read_lef $handoff/quad_rx_adc/quad_rx_adc.lef
    read_liberty $handoff/pimc_branch/pimc_branch_typ.lib
    read_liberty $handoff/quad_rx_adc/quad_rx_adc_typ.lib
    set blocks {pimc_branch quad_rx_adc}
  }
  default {
    error "unknown level $level"
  }
}
read_lef $handoff/$level/$level.lef

# NETLIST
read_verilog $handoff/$level/$level.v
link_design $level

# PINS
# Every signal port of the netlist must be a pin of the abstract, and the
# other way round.
proc signal_pins { master } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

set db [ord::get_db]
set block [ord::get_db_block]
set abstract [$db findMaster $level]
if { $abstract eq "NULL" } {
  error "$level.lef holds no macro $level"
}
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [signal_pins $abstract]
set missing 0
foreach port $ports {
  if { $port ni $pins } {
    puts "netlist port $port is no pin of $level.lef"
    incr missing
  }
}
foreach pin $pins {
  if { $pin ni $ports } {
    puts "$level.lef pin $pin is no port of the netlist"
    incr missing
  }
}
if { $missing > 0 } {
  error "$missing pins differ between $level.v and $level.lef"
}

# BLOCKS
# OpenROAD drops a netlist connection to a pin that the abstract lacks, so
# each block's abstract is compared with its timing view.
proc liberty_pins { name } {
  set names {}
  set ports [[sta::find_liberty_cell $name] liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_bus] } {
      set bits [$port member_iterator]
      while { [$bits has_next] } {
        lappend names [[$bits next] bus_name]
      }
      $bits finish
    } else {
      lappend names [$port bus_name]
    }
  }
  $ports finish
  return $names
}

set counts {}
foreach name $blocks {
  set master [$db findMaster $name]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies [$mterm getName]
    }
  }
  set timing {}
  foreach pin [liberty_pins $name] {
    if { $pin ni $supplies } {
      lappend timing $pin
    }
  }
  set timing [lsort $timing]
  set abstract_pins [signal_pins $master]
  if { $timing ne $abstract_pins } {
    foreach pin $timing {
      if { $pin ni $abstract_pins } {
        puts "$name Liberty pin $pin is no pin of $name.lef"
      }
    }
    foreach pin $abstract_pins {
      if { $pin ni $timing } {
        puts "$name.lef pin $pin is no pin of the $name Liberty"
      }
    }
    error "pins differ between $name.lef and its Liberty"
  }
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      incr count
    }
  }
  if { $count == 0 } {
    error "no instance of $name in $level.v"
  }
  lappend counts $name:$count
}

set width [ord::dbu_to_microns [$abstract getWidth]]
set height [ord::dbu_to_microns [$abstract getHeight]]
puts [format "RESULT size_um=%.3fx%.3f pins=%d instances=%d blocks=%s" $width $height [llength $pins] \
  [llength [$block getInsts]] [expr { [llength $counts] ? [join $counts ,] : "-" }]]
