set corner $::env(INTEGRATION_CORNER)
set build $::env(INTEGRATION_BUILD)

# LIBERTY
# The flat timing check's own choice of files for the corner.
set ::env(FLAT_CORNER) $corner
source scripts/flat_timing/corner.tcl

# NETLISTS AND PARASITICS
read_verilog $build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.v
read_verilog $build/pimc/results/ihp-sg13g2/pimc/eco/6_final.v
link_design pimc
read_spef $build/pimc/spef_eco/pimc_$corner.spef
foreach branch {0 1 2 3} {
  read_spef -path u_branch$branch $build/pimc_branch/views_eco/pimc_branch_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/pimc_func.sdc
set_propagated_clock [all_clocks]

# INSERTION DELAY
# Early and late arrival of a rising clock at each register, and the mean of
# their midpoints, by the level that holds the register.
proc report_group { clock what pins } {
  if { ![llength $pins] } {
    error "$clock $what: no clock pins"
  }
  set earlies {}
  set lates {}
  set middles {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend earlies $early
    lappend lates $late
    lappend middles [expr { ($early + $late) / 2.0 }]
  }
  puts [format "FLAT pimc %-5s %-8s %-32s %5d pins  early %.3f  mean %.3f  late %.3f  spread %.3f ns" \
    $::corner $clock $what [llength $pins] [tcl::mathfunc::min {*}$earlies] \
    [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }] [tcl::mathfunc::max {*}$lates] \
    [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]]
}

# The spare flops have no arrival behind their tied clock gate (clocks.tcl).
foreach clock {clk reg_clk} {
  set groups [dict create]
  set spares 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if { [regexp {(^|/)spare_[^/]*$} [get_full_name [$pin instance]]] } {
      incr spares
      continue
    }
    if { ![string match sg13g2_* [get_property [$pin instance] ref_name]] } {
      set group macro
    } elseif { [regexp {^(u_branch\d)/} $name -> branch] } {
      set group $branch
    } else {
      set group top
    }
    dict lappend groups $group $pin
  }
  set falling [llength [all_registers -fall_clock $clock -clock_pins]]
  if { $falling } {
    puts "NOTE flat $corner $clock: $falling registers on the falling edge are left out"
  }
  if { $spares } {
    puts "NOTE flat $corner $clock: $spares spare flops are left out"
  }
  foreach group [lsort [dict keys $groups]] {
    report_group $clock "port to $group registers" [dict get $groups $group]
  }
  if { $clock eq "clk" } {
    set partition {}
    dict for {group pins} $groups {
      if { [string match u_branch* $group] } {
        lappend partition {*}$pins
      }
    }
    report_group $clock "port to partition registers" $partition
  }
  puts [format "FLAT pimc %-5s %-8s mean over both levels %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
