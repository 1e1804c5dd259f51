# ADC INTERFACE REGISTERS
# The capture flops load dout and dvalid and the control flops drive ctrl,
# with no logic between. Buffers that repair adds later are traced through.
proc adc_instance { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "quad_rx_adc" } {
      return $inst
    }
  }
  utl::error FLW 810 "no instance of quad_rx_adc"
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] && ![$master isBlock] }]
}

proc registers_loading { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      lappend found $inst
    } elseif { [is_buffer $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend found {*}[registers_loading [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc register_driving { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      return $inst
    }
    if { [is_buffer $inst] } {
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] != "NULL" } {
          return [register_driving [$in getNet]]
        }
      }
    }
  }
  return ""
}

# Sorted by name: a list of dbInst handles sorts by address, which changes from
# run to run (run t26 hung two capture flops at the same x on other leaves
# of the ADC's clock than t25 did).
proc sorted_by_name { insts } {
  set block [ord::get_db_block]
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  set sorted {}
  foreach name [lsort -unique -dictionary $names] {
    lappend sorted [$block findInst $name]
  }
  return $sorted
}

# Returns {capture control}, each a list of dbInst.
proc adc_interface_registers { } {
  set capture {}
  set control {}
  foreach iterm [[adc_instance] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^(dout|dvalid)} $pin] } {
      lappend capture {*}[registers_loading $net]
    } elseif { [regexp {^ctrl} $pin] } {
      lappend control {*}[register_driving $net]
    }
  }
  return [list [sorted_by_name $capture] [sorted_by_name $control]]
}
