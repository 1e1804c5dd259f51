set period 7.2338

# MODE
# The views hold the reset-synchronizer bypass off and leave scan_en free, so
# the timing models carry the functional and the shift arcs.
set_case_analysis 0 [get_ports test_mode]

# No driving cell on the inputs, which write_timing_model would count into
# every arc of the views.
set views_without_driver 1

source constraints/pimc_branch_common.sdc
