set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

# LIBERTY
source [file join [file dirname [info script]] corner.tcl]

# NETLISTS
read_verilog $::env(BRANCH_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pimc

# CONSTRAINTS
# The top's ports count from the register that the SDC chose in the top's
# own session (reference.tcl), not from the mean over both levels' registers.
# The SDC then measures no clock tree, so it is read before the parasitics,
# which are read once: read_spef a second time with no timing update between
# added to the first (a net's wire capacitance came out doubled).
set means {}
set reference [open $out/reference.txt]
foreach line [split [string trimright [read $reference]] \n] {
  if { ![regexp {^(\S+) (\S+) (-?[0-9.]+)$} $line -> clock pin mean] } {
    error "unparsed reference line: $line"
  }
  if { [llength [get_pins -quiet $pin]] != 1 } {
    error "reference register pin $pin is not one pin of the flat netlist"
  }
  set ::port_reference($clock) $pin
  dict set means $clock $mean
}
close $reference
foreach clock {clk reg_clk} {
  if { ![info exists ::port_reference($clock)] } {
    error "no reference register for $clock"
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# read_spef only warns about a name that the netlist lacks and leaves that
# node out, which can cut a wire in two (the base variant's antenna diodes).
# Its messages go to read_spef.log, and every one must be such a name, listed
# in spef_names.rpt for run.sh to judge.
sta::redirect_file_begin $out/read_spef.log
set failed [catch {
  set statuses [read_spef $::env(TOP_SPEF)]
  foreach branch {0 1 2 3} {
    lappend statuses [read_spef -path u_branch$branch $::env(BRANCH_SPEF)]
  }
} message]
sta::redirect_file_end
if { $failed } {
  error $message
}
if { $statuses ne {1 1 1 1 1} } {
  error "read_spef returned $statuses"
}
set messages [open $out/read_spef.log]
set names [open $out/spef_names.rpt w]
foreach line [split [string trimright [read $messages]] \n] {
  if { [regexp {^Warning \d+: (\S+) line (\d+), (instance|pin|net|port) (\S+) not found\.$} $line \
          -> file number kind name] } {
    puts $names "$kind $name $file:$number"
  } elseif { $line ne "" } {
    error "unparsed read_spef message: $line"
  }
}
close $messages
close $names

# For the record: the top's mean arrival against the mean over all registers.
set record [open $out/reference.rpt w]
puts $record [format "%-8s %10s %10s  %s" clock top_ns flat_ns reference]
dict for {clock mean} $means {
  puts $record [format "%-8s %10.3f %10.3f  %s" $clock $mean [mean_clock_arrival $clock] $::port_reference($clock)]
}
close $record

# ANNOTATION
# A driver without parasitics counts when its net has a load, since a net
# that drives nothing has no wire to extract. A partly annotated driver
# always counts, and its unannotated loads follow it, indented once more.
proc load_count { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "annotation report names $name, which is no pin"
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    if { [[$pins next] is_load] } {
      incr loads
    }
  }
  $pins finish
  return $loads
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set unannotated [open $out/unannotated.rpt w]
set section none
set missing 0
foreach line [split [string trimright [read $annotation]] \n] {
  if { [regexp {^Found \d+ unannotated drivers\.$} $line] } {
    set section whole
  } elseif { [regexp {^Found \d+ partially unannotated drivers\.$} $line] } {
    set section partial
  } elseif { $section eq "whole" && [regexp {^ (\S+)$} $line -> name] } {
    if { [load_count $name] > 0 } {
      puts $unannotated $name
      incr missing
    }
  } elseif { $section eq "partial" && [regexp {^ (\S+)$} $line -> name] } {
    puts $unannotated "$name (partly)"
    incr missing
  } elseif { $section ne "partial" || ![regexp {^  \S+$} $line] } {
    error "unparsed annotation line: $line"
  }
}
close $annotation
close $unannotated
if { $section ne "partial" } {
  error "annotation report ends before its partial section"
}

# SLACK
# The five worst paths over all groups, in report_checks' own format.
check_setup -verbose > $out/check_setup.rpt
set report_options {-format full_clock_expanded -fields {slew cap input_pins net} -digits 3}
sta::parse_report_path_options report_checks report_options full 0
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  sta::redirect_file_begin $out/$check.rpt
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
  set worst($check) [sta::worst_slack -$side]
  set total($check) [sta::total_negative_slack -$side]
}

set summary [open $out/result.txt w]
puts $summary [format "%s %s %.3f %.3f %.3f %.3f %d" $mode $corner \
  $worst(setup) $total(setup) $worst(hold) $total(hold) $missing]
close $summary
