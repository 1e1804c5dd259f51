# One level of the hand-off at one corner and mode: its netlist, parasitics and
# stand-alone SDC.
source [file join [file dirname [info script]] views.tcl]
set mode $::env(READBACK_MODE)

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
