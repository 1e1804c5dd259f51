# CLOCK FANOUT
# The tree builder can leave a clock buffer driving more loads than the
# library's fanout limit of 8: 16 leaf buffers on two of the top's decimator
# clocks, and on the root of the partition's gated correlation clock (run b30,
# clkbuf_0_u_scalar/correlation_clock, a sign-off fanout failure). Such a net
# gets one more level of buffers, each over at most 8 of its loads in order
# along x, so its own sinks stay balanced.
set block [ord::get_db_block]
set fanout_limit 8
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x [$iterm getName]]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for { set group 0 } { $group < $groups } { incr group } {
    set first [expr { $group * [llength $loads] / $groups }]
    set last [expr { ($group + 1) * [llength $loads] / $groups - 1 }]
    set pins {}
    set x 0.0
    foreach load [lrange $loads $first $last] {
      set pin [lindex $load 1]
      lappend pins [get_pins $pin]
      lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y $pin_y
    }
    set x [expr { $x / ($last - $first + 1) / $dbu }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x [expr { $y / $dbu }]] \
      -buffer_name clkfan_buf -net_name clkfan_net
  }
  puts "Clock fanout: [$net getName] split into $groups groups"
}
