set period 40.0

# MODE
# Shift mode holds scan shift on.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the reset-synchronizer bypass on, so rst_n reaches every flop.
set_case_analysis 1 [get_ports test_mode]

source constraints/pimc_branch_common.sdc
