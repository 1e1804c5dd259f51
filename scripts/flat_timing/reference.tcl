# The top's port reference: the register that the SDC's port budgets count
# from when the top is read as its sign-off reads it, with the partitions and
# the ADC through their timing views. Flat timing then holds the top's ports to
# these same budgets. Writes one line per clock, "CLOCK PIN MEAN_NS".
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

# LIBERTY
# The kit's and the ADC's, and the partition's timing view in place of its netlist.
source [file join [file dirname [info script]] corner.tcl]
read_liberty $::env(BRANCH_LIB)

# NETLIST AND PARASITICS
read_verilog $::env(TOP_NETLIST)
link_design pimc
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# REFERENCE
# at_mean_arrival keeps the register it chose for each clock.
if { ![array exists ::clock_arrival::chosen] } {
  error "the SDC chose no reference register"
}
set found {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  if { ![regexp {^([^,]+),(.+)$} $key -> clock pin] } {
    error "unparsed reference entry $key"
  }
  if { [dict exists $found $clock] } {
    error "the SDC chose two reference registers for $clock"
  }
  dict set found $clock $pin
}
set reference [open $out/reference.txt w]
foreach clock {clk reg_clk} {
  if { ![dict exists $found $clock] } {
    error "the SDC chose no reference register for $clock"
  }
  puts $reference [format "%s %s %.4f" $clock [dict get $found $clock] [mean_clock_arrival $clock]]
}
close $reference
