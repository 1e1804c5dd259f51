read_db $::env(TREE_DB)

set out [open $::env(TREE_OUT) w]
set block [ord::get_db_block]
set queue [list [$block findNet clk]]
set seen [dict create]

while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver "port"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    puts $out "$driver\t[$inst getName]\t$master\t$pin"
    if {[regexp {^sg13g2_(buf|inv|slgcp)} $master] && ($pin eq "A" || $pin eq "CLK")} {
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
close $out
