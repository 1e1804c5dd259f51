# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails reach TopMetal1 through via stacks at every crossing. A stack
# blocks Metal2 to Metal4 across the strap's width, so the TopMetal1 straps
# are narrow and far apart.
# The Metal5 pairs lie midway between rails (rows are 3.78 um) and are not
# tied to them: on top of a rail, the tie becomes a via wall along the whole
# strap that no vertical route can cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -spacing 1.98 -pitch 60.48 -offset 1.89 \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 7.8 -pitch 100.0 -offset 30.0 \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Denser Metal5 pairs cross the SRAMs' upright Metal4 supply pins and carry
# the array current to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo 2.0 \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 1.98 -pitch 15.12 -offset 1.89 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
