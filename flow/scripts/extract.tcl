# Parasitics of a routed database at one corner. Extraction is nominal, the
# slow corner takes the maximum RC and the fast one the minimum, each 12% from
# nominal as sign-off takes them (with 11%, run b15's ECO read setup 0.02 ns
# better than sign-off).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set rc_scale {
  slow 1.12
  typ  1.0
  fast 0.88
}
set corner $::env(EXTRACT_CORNER)

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
write_spef $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef
