# DIE FROM THE PARTITION AND ADC OUTLINES
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set branch [$db findMaster pimc_branch]
set adc [$db findMaster quad_rx_adc]
if { $branch == "NULL" || $adc == "NULL" } {
  utl::error FLW 801 "outline: the LEF of pimc_branch or quad_rx_adc is not loaded"
}
set branch_width [expr { [$branch getWidth] / double($dbu) }]
set branch_height [expr { [$branch getHeight] / double($dbu) }]
set adc_width [expr { [$adc getWidth] / double($dbu) }]
set adc_height [expr { [$adc getHeight] / double($dbu) }]

set halo $::env(TOP_ADC_HALO)
set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE)
set margin $::env(TOP_CORE_MARGIN)

# Two partitions side by side across the column, two stacked with the channel.
set column [expr { $adc_width + 2 * $halo }]
set width_needed [expr { 2 * ($edge + $branch_width) + $column }]
set height_needed [expr { 2 * ($edge + $branch_height) + $channel }]
set height [expr { max($height_needed, $width_needed / 2.0) }]

# Rows are 3.78 um high, and the die stays exactly 2:1.
set rows [expr { int(ceil(($height - 2 * $margin) / 3.78)) }]
set height [expr { $rows * 3.78 + 2 * $margin }]
set width [expr { 2 * $height }]

puts [format "Outline: partition %.2f x %.2f um, ADC %.2f x %.2f um, halo %.1f um" \
  $branch_width $branch_height $adc_width $adc_height $halo]
puts [format "Outline: column = %.2f + 2 x %.1f = %.2f um" $adc_width $halo $column]
puts [format "Outline: width needed = 2 x (%.1f + %.2f) + %.2f = %.2f um" \
  $edge $branch_width $column $width_needed]
puts [format "Outline: height needed = 2 x (%.1f + %.2f) + %.1f = %.2f um" \
  $edge $branch_height $channel $height_needed]
puts [format "Outline: die %.2f x %.2f um (2:1), %d rows, spare %.2f um across and %.2f um up" \
  $width $height $rows [expr { $width - $width_needed }] [expr { $height - $height_needed }]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
