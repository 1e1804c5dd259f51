# Periods and the scan controls come from the mode files. The flow reads this
# file alone, at the functional periods, with scan_en left free, so that
# placement and repair see the functional and the shift paths at once and
# hold is repaired on both.
if { ![info exists clk_period] } { set clk_period 7.2338 }
if { ![info exists reg_clk_period] } { set reg_clk_period 20.0 }

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow's parasitic estimates give the long nets from the ADC capture and
# basis registers to the partitions' and the ADC's pins about twice their
# extracted capacitance, so hold there reads better in the flow than after
# extraction: in run t6, capture_data[111] to u_branch3/rx_data[29] had
# +0.089 ns with placement estimates and -0.090 ns extracted, at the fast
# corner. The flow alone gives the hold checks at these blocks' clock pins
# 0.2 ns more uncertainty; the mode files keep 0.05 ns. An uncertainty given
# on a pin replaces that of the clock on both sides, so the setup side is set
# there again (without it, the flow and the ECO timed these pins' setup with
# no uncertainty: run t8's u_adc/ctrl[6] read +0.300 ns in the ECO and
# -0.083 ns at sign-off).
if { ![info exists scan_hold] } {
  set_clock_uncertainty -setup 0.22 [get_pins {u_branch*/clk u_adc/clk}]
  set_clock_uncertainty -hold 0.25 [get_pins {u_branch*/clk u_adc/clk}]
}

# A clock gate's enable is checked against the gate's own clock pin, ahead of
# the subtree it drives, and the flow's estimates read it optimistically (run
# b12: the partition's two sign-off misses were at GATE pins behind an o21ai_1
# with 1.46 ns of slew). The flow and the ECO alone give these checks 0.1 ns
# more setup uncertainty; hold is given again, as above.
if { ![info exists scan_hold] } {
  set icg_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == CLK"]
  set_clock_uncertainty -setup 0.32 $icg_clock_pins
  set_clock_uncertainty -hold 0.05 $icg_clock_pins
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if { [info exists scan_hold] } {
  # Functional mode holds scan shift and the reset bypass off, shift mode holds both on.
  set_case_analysis $scan_hold [get_ports scan_en]
  # test_mode follows scan_en, see above.
  set_case_analysis $scan_hold [get_ports test_mode]
} else {
  # The flow holds the reset bypass off. With it free, rst_n and test_mode
  # would reach every reset pin within one clk period, a path that no mode has.
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
# Flat timing across both levels sets port_reference(CLOCK) to the register
# that this SDC chose in a session of the top with the partitions' timing
# views, as sign-off reads the top. The partitions' own registers, later on
# the tree than the top's, then leave the top's port budgets where the top's
# sign-off has them.
source /opt/signoff/sdc.tcl
if { [info exists ::port_reference(clk)] } {
  set main_outside [list -clock clk -reference_pin [get_pins $::port_reference(clk)]]
} else {
  set main_outside [at_mean_arrival clk]
}
if { [info exists ::port_reference(reg_clk)] } {
  set reg_outside [list -clock reg_clk -reference_pin [get_pins $::port_reference(reg_clk)]]
} else {
  set reg_outside [at_mean_arrival reg_clk]
}

# TRANSMIT BUS, WEST EDGE
set tx_ports [get_ports {tx_data[*] tx_valid tx_path[*]}]
set_input_delay {*}$main_outside -max [expr { 0.45 * $clk_period }] $tx_ports
set_input_delay {*}$main_outside -min 0.0 $tx_ports

# RESIDUAL BUS, EAST EDGE
set res_ports [get_ports {res_data[*] res_valid res_branch[*]}]
set_output_delay {*}$main_outside -max [expr { 0.5 * $clk_period }] $res_ports
set_output_delay {*}$main_outside -min 0.0 $res_ports

# REGISTER PORT, NORTH EDGE
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr { 0.4 * $reg_clk_period }] $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr { 0.4 * $reg_clk_period }] $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# SCAN, NORTH EDGE
# Chains 0 to 3 shift on clk, chain 4 on reg_clk.
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$main_outside -max [expr { 0.4 * $clk_period }] $main_scan_in
set_input_delay {*}$main_outside -min 0.0 $main_scan_in
set_output_delay {*}$main_outside -max [expr { 0.4 * $clk_period }] $main_scan_out
set_output_delay {*}$main_outside -min 0.0 $main_scan_out
set_input_delay {*}$reg_outside -max [expr { 0.4 * $reg_clk_period }] [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max [expr { 0.4 * $reg_clk_period }] [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[4]}]
if { ![info exists scan_hold] } {
  set_input_delay {*}$main_outside -max [expr { 0.4 * $clk_period }] [get_ports scan_en]
  set_input_delay {*}$main_outside -min 0.0 [get_ports scan_en]

  # scan_en changes only in shift mode, where clk runs at 40 ns, and the
  # functional mode holds it at 0. The scan ports of chains 0 to 3 carry data
  # only in shift mode. The flow reads this file alone at the functional
  # period, so these paths get five clk periods (36.2 ns) for setup and keep
  # the hold check at the launch edge.
  set main_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_multicycle_path -setup 5 -from $main_scan -to [get_clocks clk]
  set_multicycle_path -hold 4 -from $main_scan -to [get_clocks clk]
  set_multicycle_path -setup 5 -to $main_scan_out
  set_multicycle_path -hold 4 -to $main_scan_out
}

# RESETS
set_input_delay {*}$main_outside -max [expr { 0.4 * $clk_period }] [get_ports rst_n]
set_input_delay {*}$main_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$reg_outside -max [expr { 0.4 * $reg_clk_period }] [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]

# The reset bounds end at the registers, the clock gates and the partitions,
# because a path from a port with no -to also ends at every antenna diode on
# the reset tree, whose number follows the routing. The partitions are found
# by their cell, which matches nothing without a warning where the top itself
# is one instance (its timing model in a chip wrapper).
set reset_ends [concat [all_registers] [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] [get_cells -filter "ref_name == pimc_branch" *]]

# rst_n asserts asynchronously and is released through its synchronizer, so it
# keeps a bound without clock latency and no hold check. The input delay counts
# from the mean clock arrival, which -ignore_clock_latency does not remove, so
# the bound is two clk periods.
set_max_delay -ignore_clock_latency [expr { 2 * $clk_period }] -from [get_ports rst_n] -to $reset_ends
# The release is synchronized, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n asserts asynchronously and is released through its synchronizer, so
# it keeps a bound of one reg_clk period from the pin and no hold check.
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n] -to $reset_ends
# The release is synchronized, so no hold check applies.
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS BETWEEN clk AND reg_clk
# The request reaches clk through a synchronizer, and the held address and
# write data are qualified by it, so this direction is bounded by one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and the main reset state reach reg_clk through synchronizers,
# and the read data is held until the request falls, so this direction is
# bounded by one reg_clk period.
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
