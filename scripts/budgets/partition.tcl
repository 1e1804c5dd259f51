set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_RUN)
set views $::env(BRANCH_VIEWS)

# LIBERTY
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram [dict get {slow RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C fast RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib

# NETLIST AND PARASITICS
read_verilog $views/pimc_branch.v
link_design pimc_branch
read_spef $views/pimc_branch_$corner.spef

# CONSTRAINTS
# The mode SDC without the driving cell on clk, as the views were written, so
# that the reference register's latency counts from the partition's clk pin.
set views_without_driver 1
set ::clock_tree_built 1
cd $::env(BRANCH_SDC_ROOT)
read_sdc constraints/pimc_branch_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $views/pimc_branch_$corner.spef
write_sdc -digits 6 $out/partition.sdc

# BUDGETS
# Every port delay as written back, against one reference pin and clk alone.
set reference ""
set budgets {}
set sdc [open $out/partition.sdc]
foreach line [split [read $sdc] \n] {
  if { ![regexp {^set_(input|output)_delay } $line -> direction] } {
    continue
  }
  if { ![regexp {^set_\w+_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\] (-min |-max )?-add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
         $line -> delay side pin port] } {
    error "unparsed port delay: $line"
  }
  if { $reference eq "" } {
    set reference $pin
  } elseif { $pin ne $reference } {
    error "port delays count from two pins, $reference and $pin"
  }
  foreach side [expr { $side eq "" ? {min max} : [string trim $side -] }] {
    dict set budgets $port $direction $side $delay
  }
}
close $sdc
if { $reference eq "" } {
  error "the SDC set no port delay against a reference pin"
}

set pin [get_pins $reference]
set early [get_property $pin arrival_min_rise]
set late [get_property $pin arrival_max_rise]
set latency [expr { ($early + $late) / 2 }]
set period [get_property [get_clocks clk] period]

set file [open $out/partition.txt w]
puts $file "period $period"
puts $file [format "reference %s %.6f" $reference $latency]
dict for {port directions} $budgets {
  dict for {direction sides} $directions {
    if { ![dict exists $sides min] || ![dict exists $sides max] } {
      error "$port has no $direction delay for both min and max"
    }
    puts $file "port $port $direction [dict get $sides min] [dict get $sides max]"
  }
}
close $file
