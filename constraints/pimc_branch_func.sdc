set period 7.2338

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the reset-synchronizer bypass off.
set_case_analysis 0 [get_ports test_mode]

source constraints/pimc_branch_common.sdc
