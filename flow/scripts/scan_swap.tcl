# Must run before the power grid: scan_replace crashes on IHP once the grid exists.
scan_replace

# SHIFT ENABLE
# scan_replace leaves SCE and SCD open. SCE goes to scan_en here, SCD is
# stitched by location after global placement.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set scan_count 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" } {
    [$inst findITerm SCE] connect $enable_net
    incr scan_count
  } elseif { [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 902 "Flops without a scan twin: [lrange $plain 0 9]"
}
puts "Scan: $scan_count flops swapped to scan flops, SCE on [$enable_net getName]"
