# Run as: openroad -exit scripts/adc_clock_skew.tcl
# Environment: ODB (default the flow's 4_cts.odb), SPEF_SLOW and SPEF_FAST for
# extracted parasitics (else placement estimates), BRANCH_VIEWS.
set root [file dirname [file dirname [file normalize [info script]]]]
set skew_limit 0.5
set corners {slow fast}

if { ![info exists ::env(ODB)] } {
  set ::env(ODB) $root/build/pimc/results/ihp-sg13g2/pimc/base/4_cts.odb
}
if { ![info exists ::env(BRANCH_VIEWS)] } {
  set ::env(BRANCH_VIEWS) $root/build/pimc_branch/views
}

# Each corner is timed alone, in a session of its own, so that no arrival or
# clock-to-output of one corner leaks into the other.
if { ![info exists ::env(ADC_SKEW_CORNER)] } {
  set failed 0
  foreach corner $corners {
    set ::env(ADC_SKEW_CORNER) $corner
    if { [catch { exec openroad -no_init -no_splash -exit [info script] 2>@1 } output] } {
      set failed 1
      regsub {\nchild process exited abnormally$} $output {} output
    }
    puts $output
  }
  unset ::env(ADC_SKEW_CORNER)
  if { $failed } {
    puts "ADC CLOCK: FAIL"
    exit 1
  }
  puts "ADC CLOCK: PASS"
  exit 0
}

# A corner that stops on an error fails.
if { [catch {
  # ONE CORNER
  set corner $::env(ADC_SKEW_CORNER)
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set libraries [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib \
    $::env(BRANCH_VIEWS)/pimc_branch_$corner.lib \
    $root/views/adc/quad_rx_adc_$corner.lib]
  foreach file [concat $libraries [list $::env(ODB)]] {
    if { ![file exists $file] } {
      puts "ADC CLOCK $corner: missing $file"
      exit 1
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(ODB)

  set ::clock_tree_built 1
  read_sdc $root/constraints/pimc_func.sdc
  set_propagated_clock [all_clocks]
  set spef SPEF_[string toupper $corner]
  if { [info exists ::env($spef)] } {
    read_spef $::env($spef)
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }

  source $root/flow/pimc/adc_registers.tcl
  set adc [adc_instance]
  set adc_name [$adc getName]
  lassign [adc_interface_registers] capture control
  if { [llength $capture] != 113 || [llength $control] != 8 } {
    puts "ADC CLOCK $corner: found [llength $capture] capture and [llength $control] control flops, not 113 and 8"
    exit 1
  }

  # SKEW
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  set adc_arrival [get_property [get_pins $adc_name/clk] arrival_max_rise]
  set offsets {}
  foreach inst [concat $capture $control] {
    lappend offsets [expr { [get_property [dict get $clock_pins $inst] arrival_max_rise] - $adc_arrival }]
  }
  set early [tcl::mathfunc::min {*}$offsets]
  set late [tcl::mathfunc::max {*}$offsets]
  set skew [expr { max(abs($early), abs($late)) }]
  puts [format "ADC CLOCK %s: clk pin at %.3f ns, registers %+.3f to %+.3f ns from it, skew %.3f ns (limit %.1f)" \
    $corner $adc_arrival $early $late $skew $skew_limit]

  # INTERFACE SLACK
  # Data leaves the ADC at 65% of the period and control must arrive 65% ahead
  # of its clock, both in the ADC's Liberty.
  proc worst_slack { args } {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if { ![llength $paths] } {
      return ""
    }
    return [get_property [lindex $paths 0] slack]
  }

  set outputs [get_pins [list $adc_name/dout[*] $adc_name/dvalid]]
  set inputs [get_pins $adc_name/ctrl[*]]
  set slacks [dict create \
    "dout setup" [worst_slack -through $outputs -path_delay max] \
    "dout hold" [worst_slack -through $outputs -path_delay min] \
    "ctrl setup" [worst_slack -to $inputs -path_delay max] \
    "ctrl hold" [worst_slack -to $inputs -path_delay min]]

  set failed [expr { $skew > $skew_limit }]
  dict for {check slack} $slacks {
    if { $slack == "" } {
      puts "ADC CLOCK $corner: no $check path"
      set failed 1
      continue
    }
    puts [format "ADC CLOCK %s: %s slack %.3f ns" $corner $check $slack]
    if { $slack < 0 } {
      set failed 1
    }
  }
  exit $failed
} error] } {
  puts "ADC CLOCK $::env(ADC_SKEW_CORNER): stopped: $error"
  exit 1
}
