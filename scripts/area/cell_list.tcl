read_db $::env(LIST_DB)
set out [open $::env(LIST_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out
