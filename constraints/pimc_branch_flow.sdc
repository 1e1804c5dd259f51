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
