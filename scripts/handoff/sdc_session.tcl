# One level, mode and corner read as the level's sign-off reads it: the
# project's mode SDC with its port budgets counted from the mean clock arrival.
# Writes the constraints as read, the reference register that each clock's
# budgets count from, and every register's early and late clock arrival.
source [file join [file dirname [info script]] views.tcl]
set mode $::env(READBACK_MODE)
set out $::env(READBACK_OUT)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
file mkdir $out

# CONSTRAINTS
cd $root
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $out/read.sdc

# REFERENCES
set file [open $out/arrivals.tsv w]
set references 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $file [join [list reference $clock $pin] \t]
  incr references
}
if { $references == 0 } {
  error "no port budget counts from a register"
}

# REGISTER ARRIVALS
# Rising edges at the registers that the budgets may count from, early and
# late, as the budgets' reference pin gives them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] - pins -
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key key_clock - edge
        if { $key_clock eq $name && $edge eq "rise" } {
          dict set times $side [expr { $time * 1e9 }]
        }
      }
    }
    if { [dict size $times] == 2 } {
      puts $file [join [list arrival $name [get_full_name $pin] \
        [format %.6f [dict get $times min]] [format %.6f [dict get $times max]]] \t]
    }
  }
}
# INPUT SLEWS
# The slew that each input's driving cell gives, for the timing models, which
# are written without the driving cells' delay.
foreach port [all_inputs] {
  set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.6f [get_property $port $property]
  }]
  puts $file [join [list slew [get_full_name $port] {*}$values] \t]
}
close $file
puts "RESULT references=$references"
