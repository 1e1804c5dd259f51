# One corner per session: with several corners loaded, write_timing_model
# gives the fast view the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

read_liberty $platform/lib/$cell_lib($corner).lib
read_liberty ${sram}_$sram_lib($corner).lib
read_db $::env(VIEWS_DB)

# PARASITICS
set stage $::env(VIEWS_STAGE)
if { $stage ne "final" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEWS_DIR)/pimc_branch_$corner.spef
}

# CONSTRAINTS
# The views SDC sets no driving cell, which write_timing_model would count
# into every arc.
if { $stage ne "place" } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
if { $stage ne "place" } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# REFERENCE LATENCY
# The mean clock arrival at the partition's registers from its clk pin, which
# the top's tree adds to the arrival at the pin when it aligns its own
# registers with the partitions'.
set file [open $::env(VIEWS_DIR)/pimc_branch_$corner.clock w]
puts $file [format "reference_latency_ns %.4f" [mean_clock_arrival clk]]
close $file

# VIEWS
write_timing_model -library_name pimc_branch_$corner $::env(VIEWS_DIR)/pimc_branch_$corner.lib
if { $corner eq "typ" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pimc_branch.lef
  write_verilog $::env(VIEWS_DIR)/pimc_branch.v
}
