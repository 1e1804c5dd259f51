# REBUFFER CHAINS AFTER GLOBAL ROUTING
# The setup repair after global routing can string rebuffer cells on one side
# path and then fail on it, as it does at placement and after the tree (run
# a10: eight buf_1 cells, 0.92 ns, on the gain update from u_scalar/mix_shift
# to u_array/a_i). Chains of four or more are bypassed, the changed nets are
# routed again, and a second pass repairs the same share of endpoints by
# sizing and pin swaps alone. The parasitics are estimated only once the
# incremental route is closed (an estimate inside it stops the repair with
# EST-0104, run s1).
global_route -start_incremental
set ::rebuffer_skip_estimate 1
source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rebuffer.rpt
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing_helper -setup -skip_buffering
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rebuffer_repair.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
