source [file join $::env(TOP_FLOW) adc_registers.tcl]

# GLOBAL CONNECTIONS
# AVDD and AVSS reach only the ADC, on their own nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern {.*} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {.*} -pin_pattern {^AVSS$} -ground
global_connect

# TOP GRID
# One VDD and VSS pair of TopMetal2 straps runs just north of the ADC's halo,
# so the stubs from the ADC's supply pins stay short.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set adc_box [[adc_instance] getBBox]
set halo [expr { round($::env(TOP_ADC_HALO) * $dbu) }]
set halo_top [expr { ([$adc_box yMax] + $halo) / double($dbu) }]
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set pair_offset [expr { fmod($halo_top + 10.0 - $core_y, 100.0) }]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 20.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 5.0 \
  -offset [format %.2f $pair_offset] -starts_with POWER
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps above.
define_pdn_grid -name branch -macro -cells pimc_branch
add_pdn_connect -grid branch -layers {TopMetal1 TopMetal2}

# STEERING OBSTRUCTIONS
# No digital strap may cross the ADC or its halo, and TopMetal1 straps stay in
# the column, where the rows are. The halo already obstructs TopMetal1. These
# obstructions only steer the grid and are removed once it is built.
set die [$block getDieArea]
set column_west [expr { [$adc_box xMin] - $halo }]
set column_east [expr { [$adc_box xMax] + $halo }]
set ::pdn_steering [list \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal2] \
    $column_west [$die yMin] $column_east [expr { [$adc_box yMax] + $halo }]] \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [$die xMin] [$die yMin] $column_west [$die yMax]] \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    $column_east [$die yMin] [$die xMax] [$die yMax]]]
