# REPAIR AFTER THE GLOBAL-ROUTE STEP
# The step repairs hold last, and its hold buffers can be left driving long
# nets beyond the capacitance limit. Slew and capacitance are repaired once
# more with the global-route parasitics, and the changed nets are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_cap -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
