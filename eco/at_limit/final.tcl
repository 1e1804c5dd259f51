# The at_limit partition from the spliced DEF, written as the flow variant's
# final database, DEF and netlist.
#   ECO_DEF, ECO_OUT, ECO_OUT_DEF, ECO_VERILOG, ECO_SRAM_LEF
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(ECO_SRAM_LEF)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# DONT_TOUCH
# A DEF carries no dont_touch, so the flags of flow/scripts/spares.tcl are
# set again: every spare cell but the flops and the clock gate, the ties and
# their nets. Used spares keep the flag too.
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_* $name] && ![string match *_flop $name] && $name ne "spare_clock_gate" } {
    $inst setDoNotTouch 1
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if { [regexp {^spare_(.*_tie[0-9]+|clock_tie)_lo$} [$net getName]] } {
    $net setDoNotTouch 1
    incr nets
  }
}
puts "ECO: dont_touch on $cells spare cells and $nets tie nets"

# CHECKS
check_placement -verbose
set antennas [check_antennas]
if { $antennas > 0 } {
  error "ECO: $antennas nets break the antenna rule"
}

write_db $::env(ECO_OUT)
write_def $::env(ECO_OUT_DEF)
write_verilog $::env(ECO_VERILOG)
