# Every port's arrival or required time and its setup and hold slack, for one
# level, mode and corner of the hand-off, read with the SDC of READBACK_SDC.
# The SDC may not read any other file.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] requirements.tcl]
set mode $::env(READBACK_MODE)

# CONSTRAINTS
# clk and reg_clk are asynchronous, and their crossings are bounded by maximum
# delays, but a path query from a port that meets a crossing still warns that
# the two clocks have no common period.
suppress_msg 1010
# The project's own mode SDC is read from the project's root, as the level's
# sign-off reads it; any other SDC must stand alone.
set ::clock_tree_built 1
if { $::env(READBACK_SDC) eq "project" } {
  cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
  read_sdc constraints/${level}_$mode.sdc
} else {
  rename source project_source
  proc source { args } {
    error "the SDC reads another file: $args"
  }
  read_sdc $::env(READBACK_SDC)
  rename source {}
  rename project_source source
}
set_propagated_clock [all_clocks]
sta::worst_slack -max

# PORTS
# Times are the worst over both edges, in ns; a port with no clocked path
# gets "-".
proc path_time { vertex side what } {
  set worst ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if { $path eq "NULL" || $path eq "" } {
      continue
    }
    set time [$path $what]
    if { abs($time) > 1e6 } {
      continue
    }
    if { $worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst) } {
      set worst $time
    }
  }
  return [expr { $worst eq "" ? "-" : [format %.6f [expr { $worst * 1e9 }]] }]
}

# The worst slack of the constrained paths that start or end at the port.
proc slack { port direction side } {
  set where [expr { $direction eq "input" ? "-from" : "-to" }]
  set worst ""
  foreach path_end [find_timing_paths $where $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [$path_end slack]
    if { abs($value) < 1e6 && ($worst eq "" || $value < $worst) } {
      set worst $value
    }
  }
  return [expr { $worst eq "" ? "-" : [format %.6f [expr { $worst * 1e9 }]] }]
}

set file [open $::env(READBACK_PORTS) w]
set count 0
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if { $port in {clk reg_clk} } {
    continue
  }
  set vertex [lindex [[sta::get_port_pin_error port $object] vertices] 0]
  if { $direction eq "input" } {
    set early [path_time $vertex min arrival]
    set late [path_time $vertex max arrival]
  } else {
    set early [path_time $vertex min required]
    set late [path_time $vertex max required]
  }
  puts $file [join [list $port $direction $early $late [slack $object $direction max] [slack $object $direction min]] \t]
  incr count
}
close $file
if { [info exists ::env(READBACK_REQUIRED)] } {
  write_requirements $::env(READBACK_REQUIRED)
}
puts "RESULT ports=$count"
