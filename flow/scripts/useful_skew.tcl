# USEFUL SKEW
# Registers whose setup slack is negative while the paths that they start
# have more slack get their clock later: one buffer at a time is put between
# their leaf clock net and their clock pins, and the slacks are read again
# after each round, until the register meets the target or the slack of its
# own paths comes within the spread of its input's. A register is left alone
# where it sits on a path from an input port or to an output port, or takes
# at most port_buffers buffers there, since the port budgets count from the
# mean clock arrival and sign-off holds those registers near it. Hold on the paths into the delayed registers is repaired
# afterwards.
#   rounds: most buffers in front of one register
#   target: setup slack at which a register is left as it is
#   spread: least difference between the slack of a register's own paths
#           and that of its input for one more buffer
proc useful_skew_port_register { reg } {
  set name [get_full_name $reg]
  foreach pin [get_pins -quiet [list $name/D $name/SCD]] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if { [get_property $start is_port] } {
        return 1
      }
    }
  }
  foreach pin [get_pins -quiet $name/Q] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if { [get_property $end is_port] } {
        return 1
      }
    }
  }
  return 0
}

proc useful_skew_last_index { objects prefix } {
  set last 0
  foreach object $objects {
    if { [regexp "^${prefix}_(\[0-9\]+)\$" [$object getName] -> index] && $index > $last } {
      set last $index
    }
  }
  return $last
}

proc useful_skew { rounds target spread buffer_cell { port_buffers 0 } } {
  set block [ord::get_db_block]
  set excluded [dict create]
  set port [dict create]
  set taken [dict create]
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set groups [dict create]
    set skipped [dict create met 0 spare 0 net 0]
    foreach reg [all_registers -edge_triggered] {
      set name [get_full_name $reg]
      set d [get_pins -quiet $name/D]
      set q [get_pins -quiet $name/Q]
      set clock [get_pins -quiet $name/CLK]
      if { $d eq "" || $q eq "" || $clock eq "" } {
        continue
      }
      set in [get_property $d slack_max]
      if { $in eq "INF" || $in >= $target } {
        dict incr skipped met
        continue
      }
      set out [get_property $q slack_max]
      if { $out ne "INF" && $out - $in < $spread } {
        dict incr skipped spare
        continue
      }
      if { [dict exists $excluded $name] } {
        continue
      }
      if { ![dict exists $port $name] } {
        dict set port $name [useful_skew_port_register $reg]
      }
      set given [expr { [dict exists $taken $name] ? [dict get $taken $name] : 0 }]
      if { [dict get $port $name] && $given >= $port_buffers } {
        dict set excluded $name 1
        continue
      }
      set net [get_nets -quiet -of_objects $clock]
      if { $net eq "" } {
        dict incr skipped net
        continue
      }
      dict lappend groups [get_full_name $net] $clock
      dict incr taken $name
    }
    puts "Useful skew: round $round, [dict size $groups] clock nets, skipped $skipped"
    if { [dict size $groups] == 0 } {
      break
    }
    set count 0
    dict for {net pins} $groups {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name skew_buf -net_name skew_net
      incr count
    }
    incr added $count
    puts "Useful skew: round $round, $count buffers"
  }
  # The new nets carry the clock. insert_buffer names them after the module,
  # and escapes the brackets of some buffers' names, so both get plain names.
  # (Until run b9 the call above passed the net name with a stray bracket,
  # which the SPEF reader rejected; the renaming removed it.)
  # Names given by an earlier call stay.
  set count [useful_skew_last_index [$block getInsts] skew_buf]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match *skew_buf* $name] && ![regexp {^skew_buf_[0-9]+$} $name] } {
      $inst rename skew_buf_[incr count]
    }
  }
  set count [useful_skew_last_index [$block getNets] skew_net]
  foreach net [$block getNets] {
    set name [$net getName]
    if { [string match *skew_net* $name] && ![regexp {^skew_net_[0-9]+$} $name] } {
      $net rename skew_net_[incr count]
      $net setSigType CLOCK
    }
  }
  puts "Useful skew: $added buffers, [dict size $excluded] failing registers on port paths at their limit"
}
