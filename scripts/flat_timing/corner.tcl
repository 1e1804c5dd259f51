# The kit's standard cell and SRAM Liberty and the ADC's view of the corner
# in FLAT_CORNER (slow or fast), read into the session.
set corner $::env(FLAT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib
read_liberty views/adc/quad_rx_adc_$corner.lib
