set period 7.2338

# scan_en and test_mode stay free, so placement and repair see the functional
# paths, the shift paths and the reset bypass at once. Hold on the shift paths
# is repaired this way, and setup at the functional period covers shift mode.
source constraints/pimc_branch_common.sdc
