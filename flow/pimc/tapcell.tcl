# ROWS
# The kit has no tap or end cells. Rows are kept only in the centre column
# north of the ADC's halo, so every cell of the top is placed there and the
# channels between the partitions carry wires only. The first rows stay
# clear of the halo, whose TopMetal1 obstruction would leave their rails
# without vias to the grid (PDN-0179).
source [file join $::env(TOP_FLOW) adc_registers.tcl]

cut_rows

set block [ord::get_db_block]
set adc_box [[adc_instance] getBBox]
set halo [expr { round($::env(TOP_ADC_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
set column_west [expr { [$adc_box xMin] - $halo }]
set column_east [expr { [$adc_box xMax] + $halo }]
set halo_top [expr { [$adc_box yMax] + $halo }]
set row_gap [expr { round($::env(TOP_ROW_GAP) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]

set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set first [expr { max(0, ($column_west - $origin_x + $site_width - 1) / $site_width) }]
  set last [expr { min([$row getSiteCount], ($column_east - $origin_x) / $site_width) }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { [$box yMin] < $halo_top + $row_gap || $last <= $first } {
    continue
  }
  odb::dbRow_create $block $name $site [expr { $origin_x + $first * $site_width }] $origin_y \
    $orient HORIZONTAL [expr { $last - $first }] $site_width
  incr kept
}
puts "Rows: $kept kept in the column"
