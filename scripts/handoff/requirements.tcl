# The required time at each input, the worst over the paths that start there,
# per capture clock, data edge and check (setup from max, hold from min).
proc write_requirements { file_name } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $file_name w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst [dict create]
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
          set start [[$path_end path] start_path]
          set clock [get_name [$path_end target_clk]]
          # Setup slack is required less arrival, hold slack the reverse.
          set slack [expr { $side eq "max" ? [$path_end slack] : -[$path_end slack] }]
          set required [expr { ([$start arrival] + $slack) * 1e9 }]
          if { ![dict exists $worst $clock] || ($side eq "max" ? $required < [dict get $worst $clock] : $required > [dict get $worst $clock]) } {
            dict set worst $clock $required
          }
        }
        dict for {clock required} $worst {
          puts $file [join [list $name $clock $edge $side [format %.6f $required]] \t]
        }
      }
    }
  }
  close $file
}
