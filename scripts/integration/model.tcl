set corner $::env(INTEGRATION_CORNER)
set build $::env(INTEGRATION_BUILD)
set out $::env(INTEGRATION_OUT)

# The top's timing view as the chip reads it: one instance in a wrapper whose
# ports carry the top's names, so that the mode SDC applies unchanged. The
# standard cells are read for the SDC's driving cell.
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib($corner).lib
read_liberty $build/pimc/views_eco/pimc_$corner.lib

set netlist [open $build/pimc/views_eco/pimc.v]
set names {}
set declarations {}
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name] } {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif { [llength $declarations] } {
    break
  }
}
close $netlist
if { ![llength $declarations] } {
  error "no port declarations in pimc.v"
}
set wrapper [open $out/pimc_wrapper_$corner.v w]
puts $wrapper "module pimc_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  pimc u_pimc ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/pimc_wrapper_$corner.v
link_design pimc_wrapper

set ::clock_tree_built 1
read_sdc constraints/pimc_func.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    error "no $side path"
  }
  puts [format "MODEL pimc %-5s %-5s slack %.3f ns, %s to %s" $corner [expr { $side eq "max" ? "setup" : "hold" }] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
