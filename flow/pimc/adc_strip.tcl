# ADC REGISTERS OVER THEIR PINS
# Each capture flop goes over the ADC pin that it loads and each control flop
# over the pin that it drives, spread over the lower rows of the strip, where
# detailed placement then legalizes them.
source [file join $::env(TOP_FLOW) adc_registers.tcl]

set block [ord::get_db_block]
set adc [adc_instance]
set halo [expr { round($::env(TOP_ADC_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
set halo_top [expr { [[$adc getBBox] yMax] + $halo }]

set strip ""
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [[$blockage getBBox] yMin] >= $halo_top } {
    set strip [$blockage getBBox]
  }
}
if { $strip == "" } {
  utl::error FLW 840 "the ADC register strip is missing"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach iterm [$adc getITerms] {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if { $net == "NULL" || ![regexp {^(dout|dvalid|ctrl)} $pin] } {
    continue
  }
  if { [regexp {^ctrl} $pin] } {
    set registers [register_driving $net]
  } else {
    set registers [registers_loading $net]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach inst $registers {
    set width [[$inst getMaster] getWidth]
    set row [expr { $moved % 3 }]
    $inst setLocation [expr { $pin_x - $width / 2 }] [expr { [$strip yMin] + $row * $row_height }]
    incr moved
  }
}
puts "ADC strip: $moved flops moved over their ADC pins"
