source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
if { ![info exists views_without_driver] } {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]
set input_max [expr {0.6 * $period}]
set output_max [expr {0.6 * $period}]
# The hold side gives the partition 0.15 ns: an input may change that long
# before the mean arrival, and an output must stay that long after it. The
# top's tree clocks its registers at these ports near the partitions' mean
# arrival, but each within about 0.1 ns of it, and with a budget of zero on
# this side the top missed by up to 0.031 ns (run t19a: cfg_param at the
# fast corner, before the ECO).
set input_min -0.15
set output_min -0.15

# basis broadcast
set basis_ports [get_ports {basis_data[*] basis_valid basis_path[*]}]
set_input_delay {*}$outside -max $input_max $basis_ports
set_input_delay {*}$outside -min $input_min $basis_ports

# branch sample
set rx_ports [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$outside -max $input_max $rx_ports
set_input_delay {*}$outside -min $input_min $rx_ports

# residual
set res_ports [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -max $output_max $res_ports
set_output_delay {*}$outside -min $output_min $res_ports

# configuration and readback
set cfg_ports [get_ports {cfg_param[*] cfg_load rb_sel[*]}]
set_input_delay {*}$outside -max $input_max $cfg_ports
set_input_delay {*}$outside -min $input_min $cfg_ports
set_output_delay {*}$outside -max $output_max [get_ports {rb_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {rb_data[*]}]

# test
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_max $test_ports
set_input_delay {*}$outside -min $input_min $test_ports
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# RESET
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# rst_n asserts asynchronously and is released through the reset synchronizer.
# Its paths keep a bound without clock latency and have no hold check. The
# input delay counts from the mean clock arrival, which -ignore_clock_latency
# does not remove, so the bound is two periods. The bound ends at the
# registers, because a path from a port with no -to also ends at every antenna
# diode on the reset tree, whose number follows the routing.
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n]
