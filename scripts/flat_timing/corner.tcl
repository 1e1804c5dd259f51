# The standard cell Liberty of the flow's platform, which the flow and
# sign-off read, the kit's SRAM Liberty and the ADC's view of the corner in
# FLAT_CORNER (slow or fast), read into the session. The kit's own copy of the
# standard cell Liberty differs from the platform's: read with it, the path
# into u_array/slope_q[22] of partition run b8 read -0.358 ns, against
# -0.059 ns with the platform's.
set corner $::env(FLAT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set sram RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set sram RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib
read_liberty views/adc/quad_rx_adc_$corner.lib
