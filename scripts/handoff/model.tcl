# The timing model of one level in one mode at one corner, from the level's
# netlist, parasitics and stand-alone SDC, with each driving cell replaced by
# the slew that it gives. One corner per session: with several corners loaded,
# the fast model gets the slow clock-to-output.
source [file join [file dirname [info script]] views.tcl]
set mode $::env(READBACK_MODE)
set folder $::env(READBACK_OUT)
set out $folder/model.lib

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $folder/model.sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max

# INSERTION
# Early and late rising arrival at each reference register, from the edge at
# the level's clock pin.
set file [open $out.insertion w]
set references [open $folder/references]
foreach reference [split [string trim [read $references]] \n] {
  lassign [split $reference \t] clock pin
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" || $path eq "" } {
      error "no clock arrival at $pin"
    }
    lappend times [format %.6f [expr { [$path arrival] * 1e9 }]]
  }
  puts $file [join [list $clock {*}$times $pin] \t]
}
close $file
close $references

# MODEL
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $out.raw
puts "RESULT model=[file tail $out]"
