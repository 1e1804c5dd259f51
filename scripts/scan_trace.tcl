proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net through buffers only.
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found [list flop [$inst getName]]
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc first_stage_like { inst } {
  if { [string match -nocase *sync* [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return 1
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_(tie|s?df)} $master] } {
      return 1
    }
    if { ![regexp {^sg13g2_(buf_|inv_|dlygate)} $master] } {
      return 0
    }
    set net [[lindex [$driver getITerms] 0] getNet]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

# Follows one chain from the net start_net, driven by scan_in or a
# partition's scan output, to the port end_port. Returns the number of flops,
# or -1 after a failure.
proc trace_chain { block chain start_net start_name end_port flop_limit } {
  set loads [scan_loads $start_net]
  set length 0
  set last ""
  while { 1 } {
    if { [llength $loads] != 1 } {
      fail "chain $chain forks or breaks after [expr { $last eq "" ? $start_name : $last }]: $loads"
      return -1
    }
    lassign [lindex $loads 0] kind name
    if { $kind eq "port" } {
      if { $name ne $end_port || $length == 0 } {
        fail "chain $chain from $start_name reaches $name after $length flops"
        return -1
      }
      if { [first_stage_like [$block findInst $last]] } {
        fail "chain $chain ends on $last, which may be a synchronizer's first stage"
        return -1
      }
      pass "chain $chain: $length flops from $start_name to $name, ending on $last"
      return $length
    }
    incr length
    if { $length > $flop_limit } {
      fail "chain $chain loops"
      return -1
    }
    set last $name
    set output [[$block findInst $name] findITerm Q]
    if { [$output getNet] eq "NULL" } {
      fail "chain $chain stops at $name, whose Q is open"
      return -1
    }
    set loads [scan_loads [$output getNet]]
  }
}
