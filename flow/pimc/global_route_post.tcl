# REPAIR AFTER THE GLOBAL-ROUTE STEP
# The step repairs hold last, and its hold buffers can be left driving long
# nets beyond the capacitance limit. Slew and capacitance are repaired once
# more with the global-route parasitics, and the changed nets are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
# A net that the step's repairs split from its diode at a partition or the ADC gets one of its own
# (flow/pimc/global_route_pre.tcl).
source [file join [file dirname [info script]] .. scripts pin_diodes.tcl]
pin_diodes {pimc_branch quad_rx_adc} pin_diode
detailed_placement
check_placement -verbose
pin_diodes_report
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_cap -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
