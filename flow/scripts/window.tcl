# DATA WINDOW AT MACRO PINS
# An input pin of a macro with a long setup time and a hold time has a narrow
# window in which its data may arrive: the path from the launching register
# must be slow enough at the fast corner and fast enough at the slow one.
# Timing repair handles the two sides one after the other, and a delay cell
# that hold repair puts on a path shared with other loads can use up the
# setup side (run t8: u_adc/ctrl[6] missed setup by 0.083 ns behind a
# dlygate4sd3 while u_adc/ctrl[1] missed hold by 0.006 ns with none).
#
# window_tune takes each pin in turn and tries, for every buffer or delay cell
# on its path back to the launching register, each cell of the buffer and
# delay family; where the pin shares its driver with other loads, it also
# tries a buffer of its own in front of the pin. A change is kept when it
# raises the lesser of the pin's setup and hold slack and leaves every other
# endpoint behind the changed cell no worse than before or at least at zero.
# Slacks are those of the loaded corners, with the parasitics already read;
# nets that a change creates have none until they are routed and extracted
# again, so the margin covers that difference.
#   pins:   pin names (patterns allowed)
#   margin: slack on both sides at which a pin is left alone, in ns
#   rounds: most changes per pin

set window_family {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 \
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc window_slacks { pin } {
  set p [get_pins $pin]
  set setup [get_property $p slack_max]
  set hold [get_property $p slack_min]
  if { $setup eq "INF" || $hold eq "INF" } {
    error "window: $pin is not constrained on both sides"
  }
  return [list $setup $hold]
}

# Buffer and delay cells between a pin and the register or port that drives it.
proc window_chain { block pin } {
  set chain {}
  set net [[$block findITerm $pin] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [lsearch -exact $::window_family [[$inst getMaster] getName]] < 0 } {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Endpoints behind an instance other than the pin, with their slacks.
proc window_others { inst pin } {
  set others {}
  foreach end [get_fanout -from [get_pins [$inst getName]/X] -endpoints_only -flat] {
    set name [get_full_name $end]
    if { $name ne $pin } {
      lappend others $end
    }
  }
  return $others
}

proc window_worst { ends } {
  set worst 1e9
  foreach end $ends {
    foreach property {slack_max slack_min} {
      set slack [get_property $end $property]
      if { $slack ne "INF" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

proc window_score { pin } {
  lassign [window_slacks $pin] setup hold
  return [expr { min($setup, $hold) }]
}

# Tries each master of the family on an instance and keeps the best, or the
# present one. Returns the gain in the pin's score.
proc window_try_sizes { inst pin } {
  set name [$inst getName]
  set present [[$inst getMaster] getName]
  set others [window_others $inst $pin]
  set others_before [window_worst $others]
  set floor [expr { min(0.0, $others_before) }]
  set before [window_score $pin]
  set best $present
  set best_score $before
  foreach master $::window_family {
    if { $master eq $present } {
      continue
    }
    replace_cell $name $master
    set score [window_score $pin]
    if { $score > $best_score + 0.001 && [window_worst $others] >= min($floor, $others_before) } {
      set best $master
      set best_score $score
    }
  }
  replace_cell $name $best
  return [expr { $best_score - $before }]
}

proc window_tune { pins margin rounds } {
  set block [ord::get_db_block]
  set added 0
  foreach object [get_pins $pins] {
    set pin [get_full_name $object]
    lassign [window_slacks $pin] setup hold
    puts [format "Window: %s before: setup %.3f hold %.3f" $pin $setup $hold]
    for { set round 0 } { $round < $rounds } { incr round } {
      lassign [window_slacks $pin] setup hold
      if { $setup >= $margin && $hold >= $margin } {
        break
      }
      set gain 0.0
      foreach inst [window_chain $block $pin] {
        set gain [expr { $gain + [window_try_sizes $inst $pin] }]
      }
      if { $gain > 0.001 } {
        continue
      }
      # Nothing on the path helps: a buffer of the pin's own, where its net has
      # other loads or no buffer at all.
      set net [[$block findITerm $pin] getNet]
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2
           && [llength [window_chain $block $pin]] > 0 } {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      set before [window_score $pin]
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] \
        -location [$driver getLocation] -buffer_name window_buf -net_name window_net
      set inst [[[$block findITerm $pin] getNet] getFirstOutput]
      set inst [$inst getInst]
      window_try_sizes $inst $pin
      if { [window_score $pin] <= $before + 0.001 } {
        # The buffer goes again.
        set iterm [$block findITerm $pin]
        set own [$iterm getNet]
        set shared [[$inst findITerm A] getNet]
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $own
        puts "Window: $pin: no change helps"
        break
      }
      incr added
    }
    lassign [window_slacks $pin] setup hold
    puts [format "Window: %s after: setup %.3f hold %.3f" $pin $setup $hold]
  }
  # Plain names for the new cells and nets, numbered after any earlier ones.
  foreach kind {window_buf window_net} objects [list [$block getInsts] [$block getNets]] {
    set last 0
    foreach object $objects {
      if { [regexp "^${kind}_(\[0-9\]+)\$" [$object getName] -> index] && $index > $last } {
        set last $index
      }
    }
    foreach object $objects {
      set name [$object getName]
      if { [string match *${kind}* $name] && ![regexp "^${kind}_\[0-9\]+\$" $name] } {
        $object rename ${kind}_[incr last]
      }
    }
  }
  puts "Window: $added buffers added"
}
