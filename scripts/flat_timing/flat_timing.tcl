set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBERTY
switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set sram RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set sram RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib
read_liberty views/adc/quad_rx_adc_$corner.lib

# NETLISTS
read_verilog $::env(BRANCH_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pimc

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach branch {0 1 2 3} {
    read_spef -path u_branch$branch $::env(BRANCH_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The SDC's port budgets measure the built tree, so it is read after the
# SPEF. Its port loads come later than the SPEF, and OpenSTA times such a
# load wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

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
