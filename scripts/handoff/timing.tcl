set handoff $::env(HANDOFF_DIR)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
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

# LIBERTY
read_liberty $platform/lib/$cell_lib($corner).lib
switch $level {
  pimc_branch {
    read_liberty ${sram}_$sram_lib($corner).lib
  }
  pimc {
    read_liberty $handoff/pimc_branch/pimc_branch_$corner.lib
    read_liberty $handoff/quad_rx_adc/quad_rx_adc_$corner.lib
  }
  default {
    error "unknown level $level"
  }
}

# NETLIST
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$corner.spef

# CONSTRAINTS
# The level's stand-alone SDC for the mode and corner, which reads no other
# file.
rename source project_source
proc source { args } {
  error "the SDC reads another file: $args"
}
set ::clock_tree_built 1
read_sdc $handoff/$level/constraints/${level}_${mode}_$corner.sdc
rename source {}
rename project_source source
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without parasitics counts only when its net has a load.
proc load_count { name } {
  set pin [sta::find_pin $name]
  set loads 0
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    if { [[$pins next] is_load] } {
      incr loads
    }
  }
  $pins finish
  return $loads
}

set unannotated 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if { [regexp {^ (\S+)$} $line -> name] && [load_count $name] > 0 } {
    incr unannotated
  }
}

# RESULT
set periods {}
foreach clock [all_clocks] {
  lappend periods [get_name $clock]:[format %.4f [get_property $clock period]]
}
if { [llength $periods] == 0 } {
  error "no clock defined"
}
puts [format "RESULT period_ns=%s setup_ns=%.3f hold_ns=%.3f unannotated=%d" [join $periods ,] \
  [sta::worst_slack -max] [sta::worst_slack -min] $unannotated]
