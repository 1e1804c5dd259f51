set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_RUN)

# LIBERTY
# The platform's cells, the kit's SRAM, and the partition and the ADC through
# their views.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram [dict get {slow RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C fast RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib
read_liberty $::env(BRANCH_VIEWS)/pimc_branch_$corner.lib
read_liberty $::env(ADC_VIEWS)/quad_rx_adc_$corner.lib

# LAYOUT AND PARASITICS
read_db $::env(TOP_ODB)
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
# Read as the top's sign-off reads them, with the parasitics read again after
# the SDC's own timing query.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# The partition's own sign-off charges the clock uncertainty on its port paths,
# so the required times at its outputs are taken here without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# PARTITION BUDGETS
set budgets {}
set file [open $out/partition.txt]
foreach line [split [string trimright [read $file]] \n] {
  if { [regexp {^period (\S+)$} $line -> period] } {
  } elseif { [regexp {^reference (\S+) (\S+)$} $line -> reference latency] } {
  } elseif { [regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> port direction least most] } {
    dict set budgets $port [list $direction $least $most]
  } else {
    error "unparsed budget line: $line"
  }
}
close $file
foreach name {period reference} {
  if { ![info exists $name] } {
    error "partition.txt has no $name"
  }
}
set top_period [get_property [get_clocks clk] period]
if { abs($top_period - $period) > 1e-4 } {
  error "clk runs at $top_period ns at the top and at $period ns in the partition's budgets"
}

# PORT GROUPS
# As the partition's SDC groups its ports.
set groups {
  basis {basis_data basis_valid basis_path}
  sample {rx_data rx_valid}
  residual {res_data res_valid}
  config {cfg_param cfg_load rb_sel rb_data}
  test {scan_en test_mode scan_in scan_out}
  reset {rst_n}
}
set group_of {}
dict for {port budget} $budgets {
  set bus [regsub {\[[0-9]+\]$} $port {}]
  foreach {group names} $groups {
    if { $bus in $names } {
      dict set group_of $port $group
    }
  }
  if { ![dict exists $group_of $port] } {
    error "partition port $port belongs to no group"
  }
}

# COPIES
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "pimc_branch" } {
    lappend copies [$inst getName]
  }
}
set copies [lsort $copies]
if { ![llength $copies] } {
  error "the top has no instance of pimc_branch"
}
# The views list the supply pins as plain inputs.
foreach pin [get_pins [lindex $copies 0]/*] {
  set port [get_property $pin lib_pin_name]
  if { $port eq "clk" || [[sta::sta_to_db_pin $pin] getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $budgets $port] } {
    error "partition port $port has no budget in the SDC"
  }
}

proc time_of { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc mean_arrival { pin } {
  set early [time_of $pin arrival_min_rise]
  set late [time_of $pin arrival_max_rise]
  if { $early eq "" || $late eq "" } {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr { ($early + $late) / 2 }]
}

# MARGINS
# Both sides count from the partition's reference register, which its own
# clk pin at the top and the latency inside the partition place in the top's
# time. An input must arrive within its -max delay after it and no earlier
# than its -min delay. An output's capture must leave the period less its -max
# delay after it, and need the old value held no later than its -min delay
# before it.
set report [open $out/pins.txt w]
puts $report [format "%-28s %-8s %-9s %8s %8s %8s" pin group state ref_ns setup_ns hold_ns]
foreach copy $copies {
  set origin [expr { [mean_arrival [get_pins $copy/clk]] + $latency }]
  dict for {port budget} $budgets {
    lassign $budget direction least most
    set pin [get_pins $copy/$port]
    if { [llength $pin] != 1 } {
      error "$copy/$port is not one pin"
    }
    set group [dict get $group_of $port]
    set key $group,$copy
    foreach count {pins constant unreached} {
      if { ![info exists ${count}($key)] } {
        set ${count}($key) 0
      }
    }

    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      puts $report [format "%-28s %-8s %-9s %8.3f %8s %8s" $copy/$port $group constant $origin - -]
      incr constant($key)
      continue
    }
    set setup {}
    set hold {}
    foreach edge {rise fall} {
      set late [time_of $pin arrival_max_$edge]
      set early [time_of $pin arrival_min_$edge]
      if { $direction eq "input" } {
        if { $late ne "" } {
          lappend setup [expr { $origin + $most - $late }]
        }
        if { $early ne "" } {
          lappend hold [expr { $early - $origin - $least }]
        }
      } else {
        set late_slack [time_of $pin slack_max_$edge]
        set early_slack [time_of $pin slack_min_$edge]
        if { $late ne "" && $late_slack ne "" } {
          lappend setup [expr { $late + $late_slack - ($origin + $period - $most) }]
        }
        if { $early ne "" && $early_slack ne "" } {
          lappend hold [expr { ($origin - $least) - ($early - $early_slack) }]
        }
      }
    }
    # A hold exception leaves one side without paths (rst_n in shift mode).
    if { ![llength $setup] && ![llength $hold] } {
      puts $report [format "%-28s %-8s %-9s %8.3f %8s %8s" $copy/$port $group unreached $origin - -]
      incr unreached($key)
      continue
    }
    incr pins($key)
    set figures {}
    foreach side {setup hold} {
      if { ![llength [set $side]] } {
        lappend figures -
        continue
      }
      set margin [tcl::mathfunc::min {*}[set $side]]
      lappend figures [format %.3f $margin]
      if { ![info exists worst($key,$side)] || $margin < [lindex $worst($key,$side) 0] } {
        set worst($key,$side) [list $margin $port]
      }
    }
    puts $report [format "%-28s %-8s %-9s %8.3f %8s %8s" $copy/$port $group $direction $origin {*}$figures]
  }
}
close $report

# GROUPS
# One line for each group and copy: the pins timed and held constant, and the
# worst margin on each side with its port.
set lines [open $out/groups.txt w]
foreach {group names} $groups {
  foreach copy $copies {
    set key $group,$copy
    set reasons {}
    set figures {}
    foreach side {setup hold} {
      if { [info exists worst($key,$side)] } {
        lassign $worst($key,$side) margin port
        lappend figures [format %.3f $margin] $port
        if { $margin < 0 } {
          lappend reasons $side
        }
      } else {
        lappend figures - -
      }
    }
    if { $unreached($key) } {
      lappend reasons unreached
    }
    if { !$pins($key) } {
      lappend reasons no_pins
    }
    set verdict [expr { [llength $reasons] ? "FAIL [join $reasons ,]" : "PASS" }]
    puts $lines [format "%-6s %-5s %-8s %-10s %4d %4d %8s %-15s %8s %-15s %s" $mode $corner $group $copy \
      $pins($key) $constant($key) {*}$figures $verdict]
  }
}
close $lines
