set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] .. ..]]

read_db $::env(ESTIMATE_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $root/views/adc/quad_rx_adc_typ.lib

# PARASITICS
# Placement estimates from the platform's layer RC, for flat timing before
# extraction exists. Slack from this SPEF is an estimate and never sign-off.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
