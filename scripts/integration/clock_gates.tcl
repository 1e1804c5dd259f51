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
array set check {
  slow {slack_max setup}
  fast {slack_min hold}
}
if { $level ni {pimc pimc_branch} } {
  error "unknown level $level"
}
if { ![info exists check($corner)] } {
  error "unknown corner $corner"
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

# Pin properties come in the Liberty's time unit, which is printed as ns.
if { abs([sta::unit_scale time] - 1e-9) > 1e-15 } {
  error "time unit is [sta::unit_scale time] s, not 1 ns"
}

# A property that OpenSTA could not compute comes back as INF or text.
proc finite { value what } {
  if { ![string is double -strict $value] || [regexp -nocase {inf|nan} $value] } {
    error "$what: no figure ($value)"
  }
  return $value
}

# ENABLE PINS
# A constant enable is set by case analysis and has no check to report. An
# enable without a path has an infinite slack and is listed, not timed.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if { ![llength $gates] } {
  error "$level has no sg13g2_slgcp cells"
}
lassign $check($corner) property what
set timed 0
set constant {}
set pathless {}
set worst_pin {}
set slew_name {}
foreach gate $gates {
  set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GATE"]
  if { [llength $pin] != 1 } {
    error "[get_full_name $gate] has no GATE pin"
  }
  set name [get_full_name $pin]
  set value [sta::pin_sim_logic_value $pin]
  if { $value in {0 1} } {
    lappend constant "$value at $name"
    continue
  }

  set slew [finite [get_property $pin slew_max] "slew at $name"]
  if { $slew_name eq "" || $slew > $slew_max } {
    set slew_max $slew
    set slew_name $name
  }

  set slack [get_property $pin $property]
  if { $slack eq "INF" } {
    lappend pathless $name
    continue
  }
  finite $slack "$what slack at $name"
  if { $worst_pin eq "" || $slack < $worst_slack } {
    set worst_slack $slack
    set worst_pin $pin
  }
  incr timed
}
if { !$timed } {
  error "$level $corner: no GATE pin with a $what check"
}

# DRIVER OF THE WORST ENABLE
set net [get_nets -quiet -of_objects $worst_pin]
if { ![llength $net] } {
  error "[get_full_name $worst_pin] is not connected"
}
set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
if { [llength $drivers] == 1 && ![llength $ports] } {
  set driver "[get_property [$drivers instance] ref_name] ([get_full_name $drivers])"
} elseif { [llength $ports] == 1 && ![llength $drivers] } {
  set driver "port [get_full_name $ports]"
} else {
  error "net [get_full_name $net] has [llength $drivers] driver pins and [llength $ports] input ports"
}

# FIGURES
puts [format "GATES %s %-5s cells %d  timed %d  constant %d  no path %d" \
  $level $corner [llength $gates] $timed [llength $constant] [llength $pathless]]
puts [format "GATES %s %-5s worst %s slack %.3f ns at %s  driver %s" \
  $level $corner $what $worst_slack [get_full_name $worst_pin] $driver]
puts [format "GATES %s %-5s largest slew %.3f ns at %s" $level $corner $slew_max $slew_name]
foreach item $constant {
  puts [format "GATES %s %-5s constant %s" $level $corner $item]
}
foreach name $pathless {
  puts [format "GATES %s %-5s no path at %s" $level $corner $name]
}
