# PARTITION OUTPUT BUDGETS IN A PARENT'S ECO
# A parent times a partition's output from the delay that the partition's
# timing view gives, so a path that leaves a partition early lets the parent's
# wire and logic take more than the outside share of the budget, and sign-off
# meets while the budget check misses (run t21: u_branch3/rb_data[31] at
# -0.060 ns, the readback select across the channel). This step sets each
# output's late arrival at the slow corner to the latest time that its
# budget allows, where the view's own arrival is earlier, so that the ECO's
# setup repair holds the outside share. A view's arrival later than that
# stays, so the ECO never reads a path as faster than sign-off does.
#
# The budget of the check (scripts/budgets): an output's capture must leave
# the period less its -max delay after the partition's reference register,
# whose time is the mean clock arrival at the partition's clk pin plus the
# latency inside it. The check takes the capture without clock uncertainty;
# the ECO's timing charges it, so the latest arrival is that much earlier.
#   eco_budget_outputs FILE MASTER SCENE UNCERTAINTY
# FILE is the partition.txt of scripts/budgets/partition.tcl for one mode and
# the slow corner; MASTER the partition's cell name; SCENE the ECO's corner.
proc eco_budget_outputs { file master scene uncertainty } {
  set budget [eco_budget_read $file]
  set period [dict get $budget period]
  set latency [dict get $budget latency]
  set outputs [dict get $budget output]
  if { ![dict size $outputs] } {
    error "eco_budget_outputs: $file has no output budget"
  }

  set assigned 0
  set kept 0
  set worst_shift 0
  foreach copy [eco_budget_copies $master] {
    # The check counts from the mean of the early and late arrival at clk;
    # a session with both corners gives the early arrival of the fast one,
    # so the late one stands for both, and the share ends earlier by half
    # the spread between them.
    set clk [get_pins $copy/clk]
    set late [eco_budget_time $clk arrival_max_rise]
    if { $late eq "" } {
      error "eco_budget_outputs: $copy/clk has no clock arrival"
    }
    set origin [expr { $late + $latency }]
    dict for {port bounds} $outputs {
      lassign $bounds least most
      set pin [eco_budget_pin $copy $port]
      set target [expr { $origin + $period - $most - $uncertainty }]
      foreach edge {rise fall} {
        set arrival [eco_budget_time $pin arrival_max_$edge]
        if { $arrival eq "" } {
          continue
        }
        if { $arrival >= $target } {
          incr kept
          continue
        }
        # The assigned delay is derated as the view's was; one correction
        # step finds the factor.
        set delay [expr { $target - $late }]
        set_assigned_delay -cell -$edge -max -scene $scene -from $clk -to $pin $delay
        set again [eco_budget_time $pin arrival_max_$edge]
        if { $again ne "" && $again - $late > 1e-6 } {
          set delay [expr { $delay * ($target - $late) / ($again - $late) }]
          set_assigned_delay -cell -$edge -max -scene $scene -from $clk -to $pin $delay
          set again [eco_budget_time $pin arrival_max_$edge]
        }
        if { $again eq "" || abs($again - $target) > 0.002 } {
          error "eco_budget_outputs: $copy/$port $edge arrives at $again ns, not at its budget's $target ns"
        }
        set worst_shift [expr { max($worst_shift, $target - $arrival) }]
        incr assigned
      }
    }
  }
  puts [format "ECO: budgets: %d output arrivals moved to their share (at most %.3f ns later), %d kept" \
    $assigned $worst_shift $kept]
}

proc eco_budget_time { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# The period, the latency of the reference register and each port's least and
# most delay, by direction, from one partition.txt.
proc eco_budget_read { file } {
  set handle [open $file]
  set budget [dict create input {} output {}]
  foreach line [split [string trimright [read $handle]] \n] {
    if { [regexp {^period (\S+)$} $line -> period] } {
      dict set budget period $period
    } elseif { [regexp {^reference (\S+) (\S+)$} $line -> reference latency] } {
      dict set budget latency $latency
    } elseif { [regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> port direction least most] } {
      dict set budget $direction $port [list $least $most]
    } else {
      close $handle
      error "eco_budgets: unparsed budget line in $file: $line"
    }
  }
  close $handle
  foreach name {period latency} {
    if { ![dict exists $budget $name] } {
      error "eco_budgets: $file has no $name"
    }
  }
  return $budget
}

proc eco_budget_copies { master } {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend copies [$inst getName]
    }
  }
  if { ![llength $copies] } {
    error "eco_budgets: no instance of $master"
  }
  return [lsort $copies]
}

# Case analysis on the ports of HOLD (PORT=VALUE), or off again.
proc eco_budget_case { hold on } {
  foreach item $hold {
    if { ![regexp {^(\S+)=([01])$} $item -> name value] || [llength [get_ports -quiet $name]] != 1 } {
      error "eco_budgets: $item is not PORT=0 or PORT=1 on one port"
    }
    if { $on } {
      set_case_analysis $value [get_ports $name]
    } else {
      unset_case_analysis [get_ports $name]
    }
  }
}

# PARTITION INPUT BUDGETS IN A PARENT'S ECO
# A parent times a partition's input against the setup check of the
# partition's timing view, which ends late wherever the input's first register
# sits near the pin (or, for the scan inputs, five periods later under the
# flow SDC's multicycle), so the parent's wire and logic can take more than the
# outside share while sign-off meets and the budget check misses (run t30:
# u_branch0/scan_in[1] at -0.096 ns, a buf_1 input buffer at the die's north
# edge driving the partition's pin). This step tightens the setup check of
# each input that is within MARGIN of the end of its share at the slow corner,
# so that its required time is that end and the ECO's setup repair holds the
# share. Inputs with more room keep the view's check.
#
# The budget check counts an input's share from the mean of the early and the
# late clock arrival at the partition's clk pin, plus the latency inside it.
# A session with both corners gives the early arrival of the fast one, so
# the slow corner's early arrival is taken as the late one scaled by the
# derates (EARLY over LATE), which the flow SDC sets on every cell and net
# delay of the tree.
#
# The budget check times the mode with its case analysis, and the flow SDC of
# the ECO leaves those ports free. HOLD lists them as PORT=VALUE (scan_en and
# test_mode at 0 in the functional mode); they are held while the inputs'
# room is measured, and pins held constant are left out, as in the check. A
# tightened check must then be the only check on its pin: where other paths
# reach the pin once the ports are free again, the step stops.
#   eco_budget_inputs FILE MASTER SCENE EARLY LATE HOLD MARGIN
proc eco_budget_inputs { file master scene early_derate late_derate hold margin } {
  set budget [eco_budget_read $file]
  set latency [dict get $budget latency]
  set inputs [dict get $budget input]
  if { ![dict size $inputs] } {
    error "eco_budget_inputs: $file has no input budget"
  }

  # ROOM OF EACH INPUT, THE MODE'S PORTS HELD
  eco_budget_case $hold 1
  set constant 0
  set close {}
  foreach copy [eco_budget_copies $master] {
    set clk [get_pins $copy/clk]
    set late [eco_budget_time $clk arrival_max_rise]
    if { $late eq "" } {
      error "eco_budget_inputs: $copy/clk has no clock arrival"
    }
    set origin [expr { $late * (1.0 + $early_derate / $late_derate) / 2.0 + $latency }]
    dict for {port bounds} $inputs {
      lassign $bounds least most
      set pin [eco_budget_pin $copy $port]
      if { [sta::pin_sim_logic_value $pin] in {0 1} } {
        incr constant
        continue
      }
      set target [expr { $origin + $most }]
      foreach edge {rise fall} {
        # The slack is read first: it brings the pin's arrival up to date,
        # which a query of the arrival alone does not.
        eco_budget_time $pin slack_max_$edge
        set arrival [eco_budget_time $pin arrival_max_$edge]
        if { $arrival ne "" && $target - $arrival < $margin } {
          lappend close [list $copy $port $edge $target $arrival]
        }
      }
    }
  }
  eco_budget_case $hold 0

  # CHECKS MOVED TO THE END OF THE SHARE
  # The mode's ports are held again while the checks are set and read back,
  # as when the room was measured. Free, a test-mode path from a port can
  # give the pin a later arrival under its own max_delay (run t32:
  # u_branch0/rst_n at 10.682 ns from the rst_n port, 7.714 ns from the reset
  # synchronizer), which the check read back would otherwise be compared to.
  eco_budget_case $hold 1
  set assigned 0
  foreach entry $close {
    lassign $entry copy port edge target arrival
    set clk [get_pins $copy/clk]
    set pin [get_pins $copy/$port]
    # With a check of zero the required time is the capture's own time; the
    # check is then that time less the target.
    # A reset input has a check on its release edge alone; the view gives
    # the other edge no arc to move.
    if { [catch { set_assigned_check -setup -$edge -scene $scene -from $clk -to $pin 0.0 } message] } {
      if { ![string match *STA-2516* $message] } {
        error $message
      }
      puts [format "ECO: budgets: %s/%s %s has no setup check in the view" $copy $port $edge]
      continue
    }
    set base [eco_budget_required $pin $edge]
    if { $base eq "" } {
      error "eco_budget_inputs: $copy/$port $edge has no required time under an assigned check"
    }
    set_assigned_check -setup -$edge -scene $scene -from $clk -to $pin [expr { $base - $target }]
    set again [eco_budget_required $pin $edge]
    set now [eco_budget_time $pin arrival_max_$edge]
    if { $again eq "" || abs($again - $target) > 0.002 || $now eq "" || abs($now - $arrival) > 0.002 } {
      error "eco_budget_inputs: $copy/$port $edge is required at $again ns and arrives at $now ns, not at its budget's $target ns and its held arrival $arrival ns"
    }
    puts [format "ECO: budgets: %s/%s %s required at %.3f ns, arriving at %.3f ns" $copy $port $edge $target $arrival]
    incr assigned
  }
  eco_budget_case $hold 0
  puts [format "ECO: budgets: %d input checks moved to the end of their share, %d pins held constant" \
    $assigned $constant]
}

# The latest arrival at which a pin still meets setup on an edge, or empty
# where the pin has no path on it.
proc eco_budget_required { pin edge } {
  set slack [eco_budget_time $pin slack_max_$edge]
  set arrival [eco_budget_time $pin arrival_max_$edge]
  if { $arrival eq "" || $slack eq "" } {
    return ""
  }
  return [expr { $arrival + $slack }]
}

# PARTITION HOLD BUDGETS IN A PARENT'S ECO
# The hold side of the same budgets, at the fast corner. A partition's view
# checks hold at its inputs against its own registers and gives its outputs
# their own earliest change, both of which usually leave the parent more
# room than the budget's -min delays, so the ECO's hold repair can leave a
# path that meets sign-off and misses the budget check's hold side. This step
# is run after the setup repair and ahead of the hold repair, so that the
# setup repair is unchanged.
#
# An output's earliest change is moved, where the view gives it later, to the
# reference register's time less the output's -min delay, plus the hold
# uncertainty that the ECO charges at the capture and the check does not. An
# input within MARGIN of the start of its share (the reference register's time
# plus its -min delay) gets that start as its hold requirement, where this is
# tighter than the view's own check. Where one partition's output drives
# another's input, the link is held to both shares, which is stricter than
# the check.
#
# The fast corner's origin is the mean of its early and late clock arrival
# at clk. The session gives the early one (the fast corner's), and the late
# one is taken as that scaled by the derates, as for the slow corner's early
# arrival above. The mode's ports are held while the room is measured; once
# they are free, a shift path can reach an input earlier still and is held to
# the same time, which is the shift mode's budget too.
#   eco_budget_hold FILE MASTER SCENE EARLY LATE HOLD UNCERTAINTY MARGIN
# FILE is the partition.txt for one mode and the fast corner.
proc eco_budget_hold { file master scene early_derate late_derate hold uncertainty margin } {
  set budget [eco_budget_read $file]
  set latency [dict get $budget latency]
  set origins {}
  foreach copy [eco_budget_copies $master] {
    set early [eco_budget_time [get_pins $copy/clk] arrival_min_rise]
    if { $early eq "" } {
      error "eco_budget_hold: $copy/clk has no clock arrival"
    }
    dict set origins $copy [expr { $early * (1.0 + $late_derate / $early_derate) / 2.0 + $latency }]
  }

  # OUTPUTS CHANGING AT THE END OF THE SHARE
  # The outputs come first, since one partition's output can reach another's
  # input. The assigned delay is derated as the view's was; one correction
  # step finds the factor.
  eco_budget_case $hold 1
  set constant 0
  set kept 0
  set moved 0
  set worst_shift 0
  dict for {copy origin} $origins {
    set clk [get_pins $copy/clk]
    set early [eco_budget_time $clk arrival_min_rise]
    dict for {port bounds} [dict get $budget output] {
      lassign $bounds least most
      set pin [eco_budget_pin $copy $port]
      if { [sta::pin_sim_logic_value $pin] in {0 1} } {
        incr constant
        continue
      }
      set target [expr { $origin - $least + $uncertainty }]
      foreach edge {rise fall} {
        eco_budget_time $pin slack_min_$edge
        set arrival [eco_budget_time $pin arrival_min_$edge]
        if { $arrival eq "" } {
          continue
        }
        if { $arrival <= $target } {
          incr kept
          continue
        }
        set delay [expr { $target - $early }]
        set_assigned_delay -cell -$edge -min -scene $scene -from $clk -to $pin $delay
        set again [eco_budget_time $pin arrival_min_$edge]
        if { $again ne "" && $again - $early > 1e-6 } {
          set delay [expr { $delay * ($target - $early) / ($again - $early) }]
          set_assigned_delay -cell -$edge -min -scene $scene -from $clk -to $pin $delay
          set again [eco_budget_time $pin arrival_min_$edge]
        }
        if { $again eq "" || abs($again - $target) > 0.002 } {
          error "eco_budget_hold: $copy/$port $edge changes at $again ns, not at its budget's $target ns"
        }
        set worst_shift [expr { max($worst_shift, $arrival - $target) }]
        incr moved
      }
    }
  }

  # ROOM OF EACH INPUT
  set close {}
  dict for {copy origin} $origins {
    dict for {port bounds} [dict get $budget input] {
      lassign $bounds least most
      set pin [eco_budget_pin $copy $port]
      if { [sta::pin_sim_logic_value $pin] in {0 1} } {
        incr constant
        continue
      }
      set target [expr { $origin + $least }]
      foreach edge {rise fall} {
        set slack [eco_budget_time $pin slack_min_$edge]
        set arrival [eco_budget_time $pin arrival_min_$edge]
        if { $arrival eq "" || $slack eq "" } {
          continue
        }
        set room [expr { $arrival - $target }]
        if { $room < $margin && $slack > $room } {
          lappend close [list $copy $port $edge $target $arrival]
        }
      }
    }
  }
  eco_budget_case $hold 0

  # INPUTS HELD TO THE END OF THE SHARE
  # With a check of zero the hold requirement is the capture's own time; the
  # check is then the target less that time.
  foreach entry $close {
    lassign $entry copy port edge target arrival
    set clk [get_pins $copy/clk]
    set pin [get_pins $copy/$port]
    set_assigned_check -hold -$edge -scene $scene -from $clk -to $pin 0.0
    set base [eco_budget_hold_required $pin $edge]
    if { $base eq "" } {
      error "eco_budget_hold: $copy/$port $edge has no hold requirement under an assigned check"
    }
    set_assigned_check -hold -$edge -scene $scene -from $clk -to $pin [expr { $target - $base }]
    set again [eco_budget_hold_required $pin $edge]
    set now [eco_budget_time $pin arrival_min_$edge]
    if { $again eq "" || abs($again - $target) > 0.002 || $now eq "" } {
      error "eco_budget_hold: $copy/$port $edge is required from $again ns, not from its budget's $target ns"
    }
    puts [format "ECO: hold budgets: %s/%s %s required from %.3f ns, arriving at %.3f ns (%.3f ns with the mode's ports held)" \
      $copy $port $edge $target $now $arrival]
  }
  puts [format "ECO: hold budgets: %d output changes moved to their share (at most %.3f ns earlier), %d kept, %d input checks moved, %d pins held constant" \
    $moved $worst_shift $kept [llength $close] $constant]
}

proc eco_budget_pin { copy port } {
  set pin [get_pins $copy/$port]
  if { [llength $pin] != 1 } {
    error "eco_budgets: $copy/$port is not one pin"
  }
  return $pin
}

# The time from which a pin's data must hold on an edge, or empty where the pin
# has no path on it.
proc eco_budget_hold_required { pin edge } {
  set slack [eco_budget_time $pin slack_min_$edge]
  set arrival [eco_budget_time $pin arrival_min_$edge]
  if { $arrival eq "" || $slack eq "" } {
    return ""
  }
  return [expr { $arrival - $slack }]
}
