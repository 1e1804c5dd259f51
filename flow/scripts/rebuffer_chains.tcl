# REBUFFER CHAINS
# Setup repair can string dozens of single-load buffers on one side path and
# then fail on it. Chains of four or more of its rebuffer cells are removed,
# and the next repair pass resizes instead of buffering.
proc rebuffer_chain_cells { min_length } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match *rebuffer* [$inst getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set head 1
    if { $input ne "NULL" && [llength [$input getITerms]] == 2 } {
      foreach iterm [$input getITerms] {
        if { [$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]] } {
          set head 0
        }
      }
    }
    if { !$head } {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while { 1 } {
      set output [[$current findITerm X] getNet]
      if { $output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] > 0 } {
        break
      }
      set next ""
      foreach iterm [$output getITerms] {
        if { ![$iterm isOutputSignal] } {
          set next [$iterm getInst]
        }
      }
      if { ![string match *rebuffer* [$next getName]] } {
        break
      }
      lappend chain [$next getName]
      set current $next
    }
    if { [llength $chain] >= $min_length } {
      lappend found {*}$chain
    }
  }
  return $found
}

# Each buffer is bypassed in the database: its output loads move to its input
# net. remove_buffers is not used, because it strips every buffer, the clock
# tree too, when a name does not match.
proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

set chain_cells [rebuffer_chain_cells 4]
puts "Rebuffer chains: [llength $chain_cells] cells in chains of four or more"
set block [ord::get_db_block]
set removed 0
foreach name $chain_cells {
  incr removed [bypass_buffer [$block findInst $name]]
}
puts "Rebuffer chains: $removed cells removed"
if { $removed > 0 } {
  estimate_parasitics -placement
}
