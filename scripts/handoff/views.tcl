# Reads one level of the hand-off at one corner: its Liberty, netlist and
# parasitics, or its timing model as one instance in a wrapper.
set handoff $::env(HANDOFF_DIR)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# The port list of a level's netlist, as {direction range name} triples.
proc netlist_ports { netlist } {
  set file [open $netlist]
  set ports {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name] } {
      lappend ports [list $direction [string trim $range] $name]
    } elseif { [llength $ports] > 0 } {
      break
    }
  }
  close $file
  if { [llength $ports] == 0 } {
    error "no port declarations in $netlist"
  }
  return $ports
}

# A wrapper whose ports carry the level's own names, so that the level's
# constraints apply to it unchanged.
proc write_wrapper { level ports file_name } {
  set names [lmap port $ports { lindex $port 2 }]
  set file [open $file_name w]
  puts $file "module ${level}_wrapper ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction [expr { $range eq "" ? "" : "$range " }]$name;"
  }
  puts $file "  $level u_$level ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
}

# LIBERTY
read_liberty $platform/lib/$cell_lib($corner).lib
if { [info exists ::env(READBACK_MODEL)] } {
  read_liberty $::env(READBACK_MODEL)
} elseif { $level eq "pimc_branch" } {
  read_liberty ${sram}_$sram_lib($corner).lib
} elseif { $level eq "pimc" } {
  read_liberty $handoff/pimc_branch/pimc_branch_$corner.lib
  read_liberty $handoff/quad_rx_adc/quad_rx_adc_$corner.lib
} else {
  error "unknown level $level"
}

# NETLIST
set ports [netlist_ports $handoff/$level/$level.v]
if { [info exists ::env(READBACK_MODEL)] } {
  set wrapper $::env(READBACK_OUT)/${level}_wrapper.v
  write_wrapper $level $ports $wrapper
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  read_verilog $handoff/$level/$level.v
  link_design $level
  read_spef $handoff/$level/${level}_$corner.spef
}
