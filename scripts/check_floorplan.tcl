source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set design build/$level/place.odb
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
read_db $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Rectangles are kept as coordinate lists, since an odb::Rect made in Tcl is freed when
# the next one takes its command name.
proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

# targets, independent of the flow settings
set targets {
  ume_tile {
    sides {west {lane_in_* lane_out_*} east {fire_* staged_* cfg_*}}
    chains 4 top_layer M6 utilization 0.56
  }
  ume_sched {
    sides {west {fire_* staged_* cfg_*}}
    chains 4 top_layer M6 utilization 0.56
  }
  ume_top {
    sides {west {fab_*} north {edge_* step_done reg_*} east {scan_*}}
    chains 24 top_layer M7
  }
}
set target [dict get $targets $level]

# routing layers, settings against the specification's limits
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer = "(M[0-9])"} $limit_text -> limit_layer]} {
  fail "signoff/$level.limits.toml gives no top_layer"
  set limit_layer [dict get $target top_layer]
}
regexp {top_supply_layer = "(M[0-9])"} $limit_text -> limit_supply_layer
foreach {name setting expected} [list top_routing_layer $top_routing_layer $limit_layer \
    supply_pin_layer $supply_pin_layer $limit_supply_layer \
    top_routing_layer $top_routing_layer [dict get $target top_layer]] {
  if {$setting ne $expected} {
    fail "flow setting $name is $setting, the target is $expected"
  }
}
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $limit_supply_layer} {
        fail "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName], above $limit_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# utilization setting
if {[dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 1e-6} {
  fail "flow setting utilization is $utilization, the target is [dict get $target utilization]"
}

# macros: orientation, place, and a free channel on the pin side
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros placed"
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [rect $box] [rect [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is $orient, only R0 and MY are allowed"
    continue
  }
  if {[$master getName] ni $macro_masters} {
    continue
  }

  # the SRAMs have every signal pin on one edge, west in R0, and it must face a pin channel
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$mterm getBBox]
    if {[$pin_box xMax] <= [$master getWidth] / 2} {
      incr west
    } else {
      incr east
    }
  }
  if {$west == 0 || $east != 0} {
    fail "[$master getName] does not have all its pins on the west edge"
  }
  set side [expr {$orient eq "R0" ? "west" : "east"}]
  set depth [expr {round(6.0 * $units)}]
  if {$side eq "west"} {
    set channel [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  if {[lindex $channel 0] < [$core xMin] || [lindex $channel 2] > [$core xMax]} {
    fail "$name faces the core edge with its pins"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [rect [$other getBBox]]]} {
      fail "$name faces [$other getName] with its pins"
    }
  }
}

# keep-outs around macros
set keepouts {}
set halo [expr {round($macro_halo * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [rect [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the $macro_halo um keep-out of a macro"
}

# pins by side, and at the top each lane beside its own tile
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}
dict for {side patterns} [dict get $target sides] {
  set names [port_names $patterns]
  if {![llength $names]} {
    fail "no port matches $patterns"
  }
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      fail "$name has no pin"
      continue
    }
    set on [dict get [list \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}] \
      south [expr {[$box yMin] == [$die yMin]}]] $side]
    if {!$on} {
      fail "$name is not on the $side edge"
    }
  }
}
if {$level eq "ume_top"} {
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ume_tile"} {
      lappend tiles [list [[$inst getBBox] yMin] $inst]
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  if {[llength $tiles] != 4} {
    fail "[llength $tiles] tiles placed, 4 expected"
  }
  set east_column ""
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ume_sched"} {
      set east_column [$inst getBBox]
    }
  }
  if {$east_column eq ""} {
    fail "no ume_sched placed"
  } else {
    foreach name [port_names [dict get $target sides north]] {
      set box [pin_box $name]
      if {$box ne "" && ([$box xMin] < [$east_column xMin] || [$box xMax] > [$east_column xMax])} {
        fail "$name is not above the east column"
      }
    }
  }
  foreach tile $tiles bank {0 1 2 3} {
    if {![string match *$bank* [$tile getName]]} {
      fail "[$tile getName] stands where bank $bank belongs"
    }
    set span [$tile getBBox]
    foreach name [port_names [list fab_in${bank}_* fab_out${bank}_*]] {
      set box [pin_box $name]
      if {$box ne "" && ([$box yMin] < [$span yMin] || [$box yMax] > [$span yMax])} {
        fail "$name lies outside the span of bank $bank"
      }
    }
  }
}

# scan flops, clock gates and ports
set scan_flops 0
proc reaches_scan_enable {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match INV* $cell]} {
      incr inversions
    } elseif {![string match BUF* $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set unreached 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $cell]} {
    fail "[$inst getName] is a $cell, not a scan flop"
  } elseif {[regexp {^(SDF|ICG)} $cell]} {
    if {[string match SDF* $cell]} {
      incr scan_flops
    }
    if {![reaches_scan_enable [$inst findITerm SE]]} {
      incr unreached
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
}
if {$unreached} {
  fail "$unreached scan enable pins are not driven from scan_en"
}
set chains [dict get $target chains]
foreach port {scan_in scan_out} {
  set width [llength [port_names [list $port $port\\\[*\\\]]]]
  if {$width != $chains} {
    fail "$port has $width bits, $chains expected"
  }
}
if {[$block findBTerm scan_en] eq "NULL"} {
  fail "no scan_en port"
}

foreach failure $failures {
  puts "FAIL $level: $failure"
}
puts [format "%s %s: %d macros, %d scan flops, %d checks failed" \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $level [llength $macros] $scan_flops [llength $failures]]
if {[llength $failures]} {
  exit 1
}
