# Parasitics of a routed database at one corner. Extraction is nominal, the
# slow corner takes the maximum RC and the fast one the minimum, each 11% from
# nominal.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set rc_scale {
  slow 1.11
  typ  1.0
  fast 0.89
}
set corner $::env(EXTRACT_CORNER)

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
write_spef $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef
