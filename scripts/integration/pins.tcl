set level $::env(INTEGRATION_LEVEL)
set abstract $::env(INTEGRATION_LEF)

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef -library $abstract

set db [ord::get_db]
set master [$db findMaster $level]
if { $master eq "NULL" } {
  error "$abstract holds no macro $level"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "OUTLINE %s %.2f x %.2f um" $level [expr { $width / double($dbu) }] [expr { $height / double($dbu) }]]

proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

# Ranges of bus bits, in the order the names were first seen.
proc bus_names { names } {
  set bits [dict create]
  foreach name $names {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      dict lappend bits $base $bit
    } else {
      dict set bits $name {}
    }
  }
  set words {}
  dict for {base list} $bits {
    if { ![llength $list] } {
      lappend words $base
      continue
    }
    set list [lsort -integer $list]
    set low [lindex $list 0]
    set high [lindex $list end]
    if { $high - $low + 1 == [llength $list] } {
      lappend words "$base\[$high:$low\]"
    } else {
      lappend words "$base\[[join $list ,]\]"
    }
  }
  return [lsort $words]
}

# SIGNAL PINS
# A pin belongs to the edge that its shape touches.
set groups [dict create]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { [$box yMax] >= $height } {
        set edge north
        set along [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } elseif { [$box yMin] <= 0 } {
        set edge south
        set along [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } elseif { [$box xMax] >= $width } {
        set edge east
        set along [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } elseif { [$box xMin] <= 0 } {
        set edge west
        set along [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        error "signal pin [$mterm getName] touches no edge"
      }
      set size [format "%sx%s" [um [expr { [$box xMax] - [$box xMin] }]] [um [expr { [$box yMax] - [$box yMin] }]]]
      dict lappend groups [list $edge $layer] [list [$mterm getName] $along $size]
    }
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign $key edge layer
  set pins [dict get $groups $key]
  set names [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
  set alongs [lmap pin $pins { lindex $pin 1 }]
  set sizes [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
  set axis [expr { $edge in {north south} ? "x" : "y" }]
  puts [format "PINS %s %-5s %-6s %3d pins, %s %s to %s um, shapes %s: %s" $level $edge $layer [llength $names] \
    $axis [um [tcl::mathfunc::min {*}$alongs]] [um [tcl::mathfunc::max {*}$alongs]] [join $sizes ,] \
    [join [bus_names $names] " "]]
}

# SUPPLY PINS
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set shapes [dict create]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {layer boxes} $shapes {
    set horizontal 0
    set widths {}
    set lows {}
    set highs {}
    set across {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $x2 - $x1 > $y2 - $y1 } {
        incr horizontal
        lappend widths [expr { $y2 - $y1 }]
        lappend lows $x1
        lappend highs $x2
        lappend across $y1
      } else {
        lappend widths [expr { $x2 - $x1 }]
        lappend lows $y1
        lappend highs $y2
        lappend across $x1
      }
    }
    set direction [expr { $horizontal == [llength $boxes] ? "horizontal" : ($horizontal == 0 ? "vertical" : "mixed") }]
    set across [lsort -real -unique $across]
    set pitches {}
    for { set index 1 } { $index < [llength $across] } { incr index } {
      lappend pitches [um [expr { [lindex $across $index] - [lindex $across [expr { $index - 1 }]] }]]
    }
    if { [llength $boxes] <= 4 } {
      set places [lmap box $boxes { format "(%s %s %s %s)" {*}[lmap value $box { um $value }] }]
      puts [format "SUPPLY %s %-4s %-6s %-9s %2d shapes, %s um wide: %s" $level [$mterm getName] \
        [string tolower [$mterm getSigType]] $layer [llength $boxes] \
        [join [lsort -unique [lmap value $widths { um $value }]] ,] [join $places " "]]
      continue
    }
    set pitch [lindex [lsort -real $pitches] 0]
    set axis [expr { $direction eq "horizontal" ? "y" : "x" }]
    puts [format "SUPPLY %s %-4s %-6s %-9s %2d shapes, %s %s um wide, %s %s to %s um, pitch %s um from %s = %s um" \
      $level [$mterm getName] [string tolower [$mterm getSigType]] $layer [llength $boxes] $direction \
      [join [lsort -unique [lmap value $widths { um $value }]] ,] \
      [expr { $axis eq "y" ? "x" : "y" }] [um [tcl::mathfunc::min {*}$lows]] [um [tcl::mathfunc::max {*}$highs]] \
      $pitch $axis [um [lindex $across 0]]]
  }
}
