set period 7.2338

# MODE
# The flow holds the reset-synchronizer bypass off. With it free, rst_n would
# reach every reset pin within one clk period, a path that no mode has.
set_case_analysis 0 [get_ports test_mode]

# scan_en stays free, so placement and repair see the functional and the
# shift paths at once, and hold on the shift paths is repaired.
source constraints/pimc_branch_common.sdc

# scan_en changes only in shift mode, where clk runs at 40 ns, and the
# functional mode holds it at 0. The scan ports carry data only in shift mode.
# Their paths therefore get five functional periods (36.2 ns) for setup and
# keep the hold check at the launch edge.
set_multicycle_path -setup 5 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold 4 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 5 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 4 -to [get_ports {scan_out[*]}]

# CLOCK GATE ENABLES
# A clock gate's enable is checked against the gate's own clock pin, ahead of
# the subtree it drives, and the flow's estimates read it optimistically: in
# run b12 both sign-off misses were at GATE pins, behind an o21ai_1 with 1.46 ns
# of slew. The flow and the ECO give these checks 0.1 ns more setup
# uncertainty than sign-off does. A pin's uncertainty replaces the clock's on
# both sides, so hold is given again.
set icg_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == CLK"]
set_clock_uncertainty -setup 0.32 $icg_clock_pins
set_clock_uncertainty -hold 0.05 $icg_clock_pins
