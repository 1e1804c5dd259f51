set level $::env(INTEGRATION_LEVEL)
set corner $::env(INTEGRATION_CORNER)
set build $::env(INTEGRATION_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
}

# LIBERTY, LAYOUT, PARASITICS
# Each level as its sign-off reads it: the top with the partition's and the
# ADC's timing views, both from the eco variant with extracted parasitics.
read_liberty $platform/lib/$cell_lib($corner).lib
if { $level eq "pimc" } {
  read_liberty $build/pimc_branch/views_eco/pimc_branch_$corner.lib
  read_liberty views/adc/quad_rx_adc_$corner.lib
  read_db $build/pimc/results/ihp-sg13g2/pimc/eco/6_final.odb
  read_spef $build/pimc/spef_eco/pimc_$corner.spef
} else {
  read_liberty ${sram}_$sram_lib($corner).lib
  read_db $build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.odb
  read_spef $build/pimc_branch/views_eco/pimc_branch_$corner.spef
}

# The partition's mode files source their common file from the project's root.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# Early, late and their midpoint at a clock pin, for a rising clock. The
# midpoint is what the port budgets' mean arrival averages.
proc pin_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list $early $late [expr { ($early + $late) / 2.0 }]]
}

proc report_pins { clock what pins } {
  if { ![llength $pins] } {
    error "$what: no clock pins"
  }
  set earlies {}
  set lates {}
  set middles {}
  foreach pin $pins {
    lassign [pin_arrival $pin] early late middle
    lappend earlies $early
    lappend lates $late
    lappend middles $middle
  }
  set mean [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]
  puts [format "INSERTION %s %-5s %-8s %-32s %5d pins  early %.3f  mean %.3f  late %.3f  spread %.3f ns" \
    $::level $::corner $clock $what [llength $pins] [tcl::mathfunc::min {*}$earlies] $mean \
    [tcl::mathfunc::max {*}$lates] [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]]
  return [list [tcl::mathfunc::min {*}$earlies] $mean [tcl::mathfunc::max {*}$lates]]
}

# Standard cell flops and the macros' clock pins are counted apart. The spare
# flops sit behind a clock gate whose enable is tied low, so the timer gives
# them no arrival, and they are left out.
proc clock_pins { clock } {
  set flops {}
  set macros {}
  set spares 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if { [regexp {(^|/)spare_[^/]*$} [get_full_name [$pin instance]]] } {
      incr spares
    } elseif { [string match sg13g2_* [get_property [$pin instance] ref_name]] } {
      lappend flops $pin
    } else {
      lappend macros $pin
    }
  }
  set falling [llength [all_registers -fall_clock $clock -clock_pins]]
  if { $falling } {
    puts "NOTE $::level $::corner $clock: $falling registers on the falling edge are left out"
  }
  if { $spares } {
    puts "NOTE $::level $::corner $clock: $spares spare flops are left out"
  }
  return [list $flops $macros]
}

# INSERTION DELAY
if { $level eq "pimc" } {
  foreach clock {clk reg_clk} {
    lassign [clock_pins $clock] flops macros
    report_pins $clock "port to registers" $flops
  }
  foreach branch {u_branch0 u_branch1 u_branch2 u_branch3} {
    lassign [pin_arrival [get_pins $branch/clk]] early late middle
    puts [format "PIN %s %-5s clk %s/clk early %.3f late %.3f mid %.3f ns" $level $corner $branch $early $late $middle]
  }
  lassign [pin_arrival [get_pins u_adc/clk]] early late middle
  puts [format "PIN %s %-5s clk u_adc/clk early %.3f late %.3f mid %.3f ns" $level $corner $early $late $middle]
} else {
  lassign [clock_pins clk] flops macros
  report_pins clk "pin to registers" $flops
  report_pins clk "pin to SRAM clock pins" $macros
}
puts [format "MEAN %s %-5s %s" $level $corner \
  [join [lmap clock [lsort [lmap clock [all_clocks] { get_name $clock }]] { format "%s %.3f" $clock [mean_clock_arrival $clock] }] " "]]
