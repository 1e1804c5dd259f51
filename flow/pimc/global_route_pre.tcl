# TRANSMIT PORT NETS AT DOUBLE SPACING
# Each transmit input runs about 2.05 mm on Metal3 from its west-edge pin
# through the channel between the partitions to the column, where the first
# rows are. Its driver is the budget's sg13g2_buf_2, at most 600 fF, and no
# buffer can stand in the channel, which has no rows. At the default spacing
# the extracted load of these nets ran from 259 to 607 fF at the slow corner
# with the same length (run t24 after its third ECO pass): the spread is the
# coupling to neighbours at minimum spacing, and tx_data[23] and tx_data[27]
# stayed over the limit through every ECO pass. A rule of twice the spacing
# keeps neighbours off one track on either side of these nets.
set block [ord::get_db_block]
create_ndr -name port_spacing -spacing {*2} -width {*1}
set ndr [$block findNonDefaultRule port_spacing]
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || ![string match tx_* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 851 "transmit port [$bterm getName] is on no net"
  }
  $net setNonDefaultRule $ndr
  incr count
}
if { $count == 0 } {
  utl::error FLW 852 "no transmit input port found"
}
puts "Port spacing: $count transmit input nets at twice the spacing"

# DIODES AT THE PARTITIONS AND THE ADC
# The partitions' abstracts and the ADC's carry no antenna figures, so nets across their edges
# broke the antenna rule in the GDS while the router's check passed: 69 nets of release 1.7's top,
# such as u_branch0/rx_data[16] at a ratio of 1780 on Metal4 against 200. A diode goes beside each
# of their inputs and beside each gate that they drive (flow/scripts/pin_diodes.tcl), before the
# first route, and only the diodes move in the legalisation.
source [file join [file dirname [info script]] .. scripts pin_diodes.tcl]
set diodes [pin_diodes {pimc_branch quad_rx_adc} pin_diode]
if { [llength $diodes] == 0 } {
  utl::error FLW 853 "no diode was placed at the partitions or the ADC"
}
global_connect
set new [dict create]
foreach inst $diodes {
  dict set new [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
pin_diodes_report
