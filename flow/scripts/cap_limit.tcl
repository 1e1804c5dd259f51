# CAPACITANCE AND SLEW OVER THE LIMIT ON THE EXTRACTED WIRES
# The resizer's repair_design reads placement estimates in an ECO, which
# missed two nets of run t11 that sign-off found over their limits: the input
# port tx_data[24] drove 644 fF of wire (at most 600 fF) and a hold buffer
# 304 fF (at most 300 fF). Each driver that the extracted parasitics put over
# its limit gets a buffer at its own location, which then drives the net's
# loads and wire in its place. Slew is treated alike (run b20: an o21ai_1 drove
# a clock gate's enable 790 um away at 2.88 ns, against 2.51 ns, and no pass
# after the first repaired slew): a net with a pin over its slew limit gets a
# buffer at its driver. Clock nets are left to the tree and only reported.
#   check    max_capacitance or max_slew
#   buffer   buffer cell
proc limit_repair { check buffer } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  utl::redirectStringBegin
  report_check_types -$check -violators
  set report [utl::redirectStringEnd]
  # The nets first: a driver and its load can both be listed, and a net
  # buffered once has a new net on the driver's side.
  set nets {}
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack] } {
      continue
    }
    # The report's names are the timer's, whose brackets the database
    # escapes, so the timer finds them.
    if { [string first / $pin] < 0 } {
      set port [get_ports -quiet $pin]
      if { [llength $port] != 1 } {
        error "$check report names $pin, which is no port"
      }
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      set found [sta::find_pin $pin]
      if { $found eq "" || $found eq "NULL" } {
        error "$check report names $pin, which is no pin"
      }
      set net [[sta::sta_to_db_pin $found] getNet]
    }
    if { $net eq "NULL" } {
      error "$check report names $pin, which is on no net"
    }
    if { ![dict exists $nets [$net getName]] } {
      dict set nets [$net getName] [list $net $pin $limit $value]
    }
  }
  set added 0
  dict for {name entry} $nets {
    lassign $entry net pin limit value
    if { [$net getSigType] eq "CLOCK" } {
      puts "Limit: $pin on clock net [$net getName] at $value (at most $limit), left to the tree"
      continue
    }
    # The buffer goes where the net is driven: its input port, or its driver.
    set location ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set box [$bterm getBBox]
        set location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { $location eq "" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        error "$check: net [$net getName] of $pin has no driver"
      }
      set location [[$driver getInst] getLocation]
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer \
      -location [list [expr { double([lindex $location 0]) / $dbu }] [expr { double([lindex $location 1]) / $dbu }]] \
      -buffer_name limit_buf -net_name limit_net
    incr added
    puts "Limit: $pin at $value (at most $limit, $check), net [$net getName] buffered at its driver"
  }
  puts "Limit: $added buffers for $check"
  return $added
}
