# CAPACITANCE OVER THE LIMIT ON THE EXTRACTED WIRES
# The resizer's repair_design reads placement estimates in an ECO, which
# missed two nets of run t11 that sign-off found over their limits: the input
# port tx_data[24] drove 644 fF of wire (at most 600 fF) and a hold buffer
# 304 fF (at most 300 fF). Each driver that the extracted parasitics put over
# its limit gets a buffer at its own location, which then drives the net's
# loads and wire in its place.
#   buffer   buffer cell
proc cap_limit_repair { buffer } {
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set added 0
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit cap slack] } {
      continue
    }
    if { [string first / $pin] < 0 } {
      set bterm [$block findBTerm $pin]
      if { $bterm eq "NULL" } {
        error "capacitance report names $pin, which is no port"
      }
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    } else {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" } {
        error "capacitance report names $pin, which is no pin"
      }
      set net [$iterm getNet]
      set location [[$iterm getInst] getLocation]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer \
      -location [list [expr { double([lindex $location 0]) / $dbu }] [expr { double([lindex $location 1]) / $dbu }]] \
      -buffer_name cap_limit_buf -net_name cap_limit_net
    incr added
    puts "Capacitance: $pin drove $cap pF (at most $limit pF), buffered"
  }
  puts "Capacitance: $added buffers"
  return $added
}
