# Hand-off views of the routed top at one corner. One corner per session:
# with several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output.
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}

read_liberty $platform/lib/$cell_lib($corner).lib
read_liberty $::env(BRANCH_VIEWS)/pimc_branch_$corner.lib
read_liberty $::env(ADC_VIEWS)/quad_rx_adc_$corner.lib
read_db $::env(VIEWS_DB)
read_spef $::env(SPEF_DIR)/pimc_$corner.spef

# CONSTRAINTS
# The flow SDC, with scan_en free so that the models carry the functional and
# the shift arcs. Its driving cell on the inputs is skipped while it is read,
# since write_timing_model would count that cell into every arc.
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell { args } { }
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name pimc_$corner $::env(VIEWS_DIR)/pimc_$corner.lib
if { $corner eq "typ" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pimc.lef
  write_verilog $::env(VIEWS_DIR)/pimc.v
}
