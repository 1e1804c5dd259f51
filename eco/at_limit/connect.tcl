# Moves the inputs of the chosen spare cells from their ties to the at_limit
# logic (eco/README.rst, Gate list), on release 1.5's routed partition. No
# cell is added, removed, moved or resized. Nets that lose a pin lose their
# wires and are routed again; nets that only gain a pin keep their wires and
# get a branch (eco/at_limit/route.py).
#   ECO_IN, ECO_OUT_DB, ECO_OUT_DEF, ECO_NETS, ECO_BRANCHES, ECO_CELLS
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# SIGNALS
# An existing signal is named by the pin that drives it, a new one by its net.
# D[0..7] of source s is delay[16..23] of its source. The flop of delay[20]
# resets to 1, and synthesis keeps its Q inverted, so that Q is the complement
# of D[4].
proc delay_bit { source bit } {
  set kind [expr { $bit == 4 ? "PN1" : "PN0" }]
  return "g_source\\\[$source\\\].u_source.delay\\\[[expr { $bit + 16 }]\\\]\$_DFF_${kind}_/Q"
}

# The release already decodes the select: hold33064 delays rb_sel_reg[4] for
# a scan hold path, and _18592_ is 1 for words 0 and 16 (rb_sel_reg[3:0] ==
# 0). _18492_ gives word[30] = !(A & B), which is 0 for words 0 and 16, so
# both of its inputs are 1 there. Each is checked below before it is used.
set select "hold33064/X"
set word0 "_18592_/Y"
set keep "_18492_"

# The release already decodes the select: hold33064 delays rb_sel_reg[4] for
# a scan hold path, and _18592_ is 1 for words 0 and 16 (rb_sel_reg[3:0] ==
# 0). _18492_ gives word[30] = !(A & B), which is 0 for words 0 and 16, so
# both of its inputs are 1 there. Each is checked below before it is used.
set select "hold33064/X"
set word0 "_18592_/Y"
set keep "_18492_"

# GATE LIST
# Each decoder gives at_limit_s<s>, 1 when D is 16 or 240:
#   low_n = D[3:0] != 0, base = !(low_n | !D[4]),
#   high56 = D[5] ^ D[6], high67 = D[6] ^ D[7],
#   high_or = !((high56 | high67) & base), at_limit = !(base & high_or) inverted.
# The select ANDs A of _18492_ with !(word0 & at_limit[rb_sel_reg[4]]), so
# that word[30] takes at_limit for words 0 and 16 and is unchanged otherwise.
# The AND is a mux2 whose A0 stays on its tie.
#
# Every output pin used here has an access point that no wire of the release
# covers, and no tie net that loses a pin has a wire above Metal3 (runs e1
# to e7). The delay registers of source 0 drive long nets from X1 flops with
# little setup slack (delay[22] +0.244 ns), so their taps are short: D[5] to
# D[7] go to the cluster beside them, D[6] through its buffer, and D[1] and
# D[3] come from the buffers that the release put after their flops. Source
# 1's bits come from such buffers but for D[0] and D[2], and for D[5] and
# D[6], whose buffers already drive the library's fanout limit of 8 (run
# e7, sign-off's electrical check). A nor2 and an
# a21oi make the xor2 of D[5] and D[6] where the cluster's own xor2 lies
# under a clock wire.
set s0 [list [delay_bit 0 0] [delay_bit 0 1] [delay_bit 0 2] [delay_bit 0 3] \
  [delay_bit 0 4] [delay_bit 0 5] [delay_bit 0 6] [delay_bit 0 7]]
set s1 [list [delay_bit 1 0] [delay_bit 1 1] [delay_bit 1 2] [delay_bit 1 3] \
  [delay_bit 1 4] [delay_bit 1 5] [delay_bit 1 6] [delay_bit 1 7]]
set copy [list \
  s0_d1 place29016/X  s0_d3 place29015/X \
  s1_d1 place29011/X  s1_d3 place29007/X  s1_d4_n place29005/X \
  s1_d5 [lindex $s1 5]  s1_d6 [lindex $s1 6]  s1_d7 place29002/X]
set connections [list \
  spare_r06c12_buf   A  [lindex $s0 6]            spare_r06c12_buf   X  new:at_limit_s0_d6 \
  spare_r06c12_nor1  A  [lindex $s0 0]            spare_r06c12_nor1  B  [lindex $s0 2] \
  spare_r06c12_nor1  Y  new:at_limit_s0_low02 \
  spare_r06c12_nor0  A  [lindex $s0 5]            spare_r06c12_nor0  B  new:at_limit_s0_d6 \
  spare_r06c12_nor0  Y  new:at_limit_s0_low56 \
  spare_r06c12_aoi   A1 [lindex $s0 5]            spare_r06c12_aoi   A2 new:at_limit_s0_d6 \
  spare_r06c12_aoi   B1 new:at_limit_s0_low56     spare_r06c12_aoi   Y  new:at_limit_s0_high56 \
  spare_r06c12_inv0  A  new:at_limit_s0_d6        spare_r06c12_inv0  Y  new:at_limit_s0_d6_n \
  spare_r06c12_mux   S  [lindex $s0 7]            spare_r06c12_mux   A0 new:at_limit_s0_d6 \
  spare_r06c12_mux   A1 new:at_limit_s0_d6_n      spare_r06c12_mux   X  new:at_limit_s0_high67 \
  spare_r06c12_oai   A1 new:at_limit_s0_high56    spare_r06c12_oai   A2 new:at_limit_s0_high67 \
  spare_r06c12_oai   B1 new:at_limit_s0_base      spare_r06c12_oai   Y  new:at_limit_s0_high_or \
  spare_r05c13_nor0  A  [dict get $copy s0_d1]    spare_r05c13_nor0  B  [dict get $copy s0_d3] \
  spare_r05c13_nor0  Y  new:at_limit_s0_low13 \
  spare_r05c13_nand0 A  new:at_limit_s0_low02     spare_r05c13_nand0 B  new:at_limit_s0_low13 \
  spare_r05c13_nand0 Y  new:at_limit_s0_low_n \
  spare_r05c13_nor1  A  new:at_limit_s0_low_n     spare_r05c13_nor1  B  [lindex $s0 4] \
  spare_r05c13_nor1  Y  new:at_limit_s0_base \
  spare_r05c13_nand1 A  new:at_limit_s0_base      spare_r05c13_nand1 B  new:at_limit_s0_high_or \
  spare_r05c13_nand1 Y  new:at_limit_s0_limit_n \
  spare_r05c13_inv1  A  new:at_limit_s0_limit_n   spare_r05c13_inv1  Y  new:at_limit_s0 \
  \
  spare_r07c13_nor1  A  [lindex $s1 0]            spare_r07c13_nor1  B  [lindex $s1 2] \
  spare_r07c13_nor1  Y  new:at_limit_s1_low02 \
  spare_g01_nor0     A  [dict get $copy s1_d1]    spare_g01_nor0     B  [dict get $copy s1_d3] \
  spare_g01_nor0     Y  new:at_limit_s1_low13 \
  spare_r07c13_nand0 A  new:at_limit_s1_low02     spare_r07c13_nand0 B  new:at_limit_s1_low13 \
  spare_r07c13_nand0 Y  new:at_limit_s1_low_n \
  spare_r05c13_aoi   A1 new:at_limit_s1_low_n     spare_r05c13_aoi   A2 new:at_limit_s1_low_n \
  spare_r05c13_aoi   B1 [dict get $copy s1_d4_n]  spare_r05c13_aoi   Y  new:at_limit_s1_base \
  spare_r05c13_xor   A  [dict get $copy s1_d5]    spare_r05c13_xor   B  [dict get $copy s1_d6] \
  spare_r05c13_xor   X  new:at_limit_s1_high56 \
  spare_r05c13_inv0  A  [dict get $copy s1_d6]    spare_r05c13_inv0  Y  new:at_limit_s1_d6_n \
  spare_r05c13_mux   S  [dict get $copy s1_d7]    spare_r05c13_mux   A0 [dict get $copy s1_d6] \
  spare_r05c13_mux   A1 new:at_limit_s1_d6_n      spare_r05c13_mux   X  new:at_limit_s1_high67 \
  spare_r07c13_oai   A1 new:at_limit_s1_high56    spare_r07c13_oai   A2 new:at_limit_s1_high67 \
  spare_r07c13_oai   B1 new:at_limit_s1_base      spare_r07c13_oai   Y  new:at_limit_s1_high_or \
  spare_r07c13_nand1 A  new:at_limit_s1_base      spare_r07c13_nand1 B  new:at_limit_s1_high_or \
  spare_r07c13_nand1 Y  new:at_limit_s1_limit_n \
  spare_r07c13_inv0  A  new:at_limit_s1_limit_n   spare_r07c13_inv0  Y  new:at_limit_s1 \
  \
  spare_g01_mux      S  $select                   spare_g01_mux      A0 new:at_limit_s0 \
  spare_g01_mux      A1 new:at_limit_s1           spare_g01_mux      X  new:at_limit \
  spare_g01_nand1    A  $word0                    spare_g01_nand1    B  new:at_limit \
  spare_g01_nand1    Y  new:at_limit_word_n \
  spare_r08c12_mux   S  new:at_limit_word_n       spare_r08c12_mux   A1 $keep/A \
  spare_r08c12_mux   X  new:at_limit_gated \
  $keep              A  new:at_limit_gated]

# EXISTING SIGNALS
proc pin_iterm { spec } {
  set block [ord::get_db_block]
  set slash [string last / $spec]
  set inst [$block findInst [string range $spec 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    error "ECO: no instance for $spec"
  }
  set iterm [$inst findITerm [string range $spec [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "ECO: no pin $spec"
  }
  return $iterm
}

proc pin_net { spec } {
  set net [[pin_iterm $spec] getNet]
  if { $net eq "NULL" } {
    error "ECO: no net on $spec"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc expect_cell { name master inputs } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
    error "ECO: $name is not a $master"
  }
  foreach { pin driver } $inputs {
    if { [driver_of [pin_net $name/$pin]] ne $driver } {
      error "ECO: $name/$pin is not driven by $driver"
    }
  }
}

set sel "rb_sel_reg\\\[%d\\\]\$_DFF_PN0_/Q"
expect_cell hold33064 sg13g2_dlygate4sd3_1 [list A [format $sel 4]]
expect_cell _18453_ sg13g2_nor2_1 [list A [format $sel 2] B [format $sel 3]]
expect_cell _18484_ sg13g2_nand2b_1 [list A_N [format $sel 1] B _18453_/Y]
expect_cell _18592_ sg13g2_nor2_1 [list A [format $sel 0] B _18484_/Y]
expect_cell $keep sg13g2_nand2_1 {}
foreach { name source bit } {place29016 0 1 place29015 0 3 place29011 1 1 place29007 1 3 place29005 1 4
                              place29002 1 7} {
  if { ![regexp {^sg13g2_buf_} [[[$block findInst $name] getMaster] getName]] } {
    error "ECO: $name is not a buffer"
  }
  expect_cell $name [[[$block findInst $name] getMaster] getName] [list A [delay_bit $source $bit]]
}
set word [pin_net $keep/Y]
set readback "rb_data\\\[30\\\]\$_DFF_PN0_/D"
if { [llength [$word getITerms]] != 2 || [[pin_iterm $readback] getNet] ne $word } {
  error "ECO: $keep/Y does not drive rb_data\[30\]/D alone"
}

# RECONNECT
# The spares, their ties and the tie nets are dont_touch, which odb honours
# by refusing the edit, so the flag is lifted for the change. final.tcl sets
# it again.
set lost [dict create]
set gained [dict create]
set created [dict create]
set used {}
foreach { cell pin signal } $connections {
  set iterm [pin_iterm $cell/$pin]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if { [string match spare_* $cell] } {
    set home [regsub {_[a-z]+[0-9]?$} $cell ""]
    if { [$iterm isInputSignal] && ($old eq "NULL" || ![string match ${home}_tie*_lo [$old getName]]) } {
      error "ECO: $cell/$pin is not on its cluster's tie"
    }
    if { [$iterm isOutputSignal] && $old ne "NULL" } {
      error "ECO: $cell/$pin already drives [$old getName]"
    }
    if { [lsearch -exact $used $cell] < 0 } {
      lappend used $cell
    }
  }

  if { [string match new:* $signal] } {
    set name [string range $signal 4 end]
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $name]
      dict set created $name 1
    }
  } else {
    set net [pin_net $signal]
    dict lappend gained [$net getName] "[$inst getName] $pin"
  }

  foreach object [list $inst $net] {
    $object setDoNotTouch 0
  }
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set lost [$old getName] 1
  }
  $iterm connect $net
}

# A net that lost a pin is routed again whole, and so is a new one. A net
# that only gained pins keeps its wire and is listed with its new pins.
set routed [lsort [concat [dict keys $lost] [dict keys $created]]]
foreach name $routed {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set branches {}
dict for {name pins} $gained {
  if { ![dict exists $lost $name] && ![dict exists $created $name] } {
    foreach entry $pins {
      lappend branches "$name $entry"
    }
  }
}
puts [format "ECO: %d spare cells used, %d nets routed again, %d branches" \
  [llength $used] [llength $routed] [llength $branches]]

foreach { variable lines } [list ECO_NETS $routed ECO_BRANCHES $branches ECO_CELLS [lsort $used]] {
  set file [open $::env($variable) w]
  puts $file [join $lines \n]
  close $file
}
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
