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
  set handle [open $file]
  set outputs {}
  foreach line [split [string trimright [read $handle]] \n] {
    if { [regexp {^period (\S+)$} $line -> period] } {
    } elseif { [regexp {^reference (\S+) (\S+)$} $line -> reference latency] } {
    } elseif { [regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> port direction least most] } {
      if { $direction eq "output" } {
        dict set outputs $port $most
      }
    } else {
      error "eco_budget_outputs: unparsed budget line: $line"
    }
  }
  close $handle
  foreach name {period latency} {
    if { ![info exists $name] } {
      error "eco_budget_outputs: $file has no $name"
    }
  }
  if { ![dict size $outputs] } {
    error "eco_budget_outputs: $file has no output budget"
  }

  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend copies [$inst getName]
    }
  }
  if { ![llength $copies] } {
    error "eco_budget_outputs: no instance of $master"
  }

  set assigned 0
  set kept 0
  set worst_shift 0
  foreach copy [lsort $copies] {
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
    dict for {port most} $outputs {
      set pin [get_pins $copy/$port]
      if { [llength $pin] != 1 } {
        error "eco_budget_outputs: $copy/$port is not one pin"
      }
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
