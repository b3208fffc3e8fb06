proc fail {reason} {
  puts "PIN MAP FAIL: $reason"
  exit 1
}

if {![info exists ::env(LEVEL)]} {
  fail "LEVEL is not set"
}
set level $::env(LEVEL)
set design build/$level/final.odb
if {[info exists ::env(PIN_MAP_DB)]} {
  set design $::env(PIN_MAP_DB)
}

if {![file isfile $design]} {
  fail "no database at $design"
}
if {[catch {read_db $design} message]} {
  fail "read_db $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no block"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]

# the edge that a pin shape touches, and its place along that edge
proc edge_of {box} {
  global die units
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 <= [$die xMin]} {
    return [list west [expr {($y0 + $y1) / 2.0 / $units}]]
  }
  if {$x1 >= [$die xMax]} {
    return [list east [expr {($y0 + $y1) / 2.0 / $units}]]
  }
  if {$y1 >= [$die yMax]} {
    return [list north [expr {($x0 + $x1) / 2.0 / $units}]]
  }
  if {$y0 <= [$die yMin]} {
    return [list south [expr {($x0 + $x1) / 2.0 / $units}]]
  }
  return {}
}

# signal pins grouped by bus and edge, or bit by bit where PIN_MAP_BITS names the bus
set bit_patterns {}
if {[info exists ::env(PIN_MAP_BITS)]} {
  set bit_patterns $::env(PIN_MAP_BITS)
}
set groups {}
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set bus $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  foreach pattern $bit_patterns {
    if {[string match $pattern $bus]} {
      set bus $name
      set bit ""
    }
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set found [edge_of $box]
      if {![llength $found]} {
        fail "$name has a shape off every edge of the die"
      }
      lassign $found edge place
      set layer [[$box getTechLayer] getName]
      set key [list $bus $edge]
      if {![dict exists $groups $key]} {
        dict set groups $key [dict create direction [string tolower [$bterm getIoType]] \
          bits {} layers {} low $place high $place]
      }
      set entry [dict get $groups $key]
      if {$bit ne "" && $bit ni [dict get $entry bits]} {
        dict lappend entry bits $bit
      }
      if {$layer ni [dict get $entry layers]} {
        dict lappend entry layers $layer
      }
      dict set entry low [expr {min([dict get $entry low], $place)}]
      dict set entry high [expr {max([dict get $entry high], $place)}]
      dict set groups $key $entry
      set placed 1
    }
  }
  if {!$placed} {
    fail "$name has no placed pin"
  }
}
if {$signal_count == 0} {
  fail "$design has no signal ports"
}

puts [format "pin map of %s (%s), die %.3f x %.3f um" $level $design $die_width $die_height]
puts [format "%-20s %-6s %-9s %-6s %-8s %9s %9s" group dir bits edge layers from to]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key bus edge
  set entry [dict get $groups $key]
  set bits [lsort -integer [dict get $entry bits]]
  if {[llength $bits]} {
    set range "[lindex $bits end]:[lindex $bits 0]"
    if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
      set range "[llength $bits] of $range"
    }
  } else {
    set range 1
  }
  puts [format "%-20s %-6s %-9s %-6s %-8s %9.3f %9.3f" $bus [dict get $entry direction] $range $edge \
    [join [lsort [dict get $entry layers]] ,] [dict get $entry low] [dict get $entry high]]
}

# supply pins, one line a shape, west to east and south to north
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] [[$box getTechLayer] getName]]
    }
  }
  if {![llength $shapes]} {
    fail "supply [$bterm getName] has no pin shape"
  }
  foreach shape [lsort -real -index 0 [lsort -real -index 1 $shapes]] {
    lassign $shape x0 y0 x1 y1 layer
    puts [format "supply %-4s %-3s x %9.3f to %9.3f  y %9.3f to %9.3f" [$bterm getName] $layer $x0 $x1 $y0 $y1]
  }
}
puts "PIN MAP DONE"
