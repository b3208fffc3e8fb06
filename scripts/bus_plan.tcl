source flow/$::env(LEVEL).tcl
set out_dir build/checks/bus_plan
set report $out_dir/bus_plan.txt
file mkdir $out_dir
file delete $report

proc fail {reason} {
  set line "BUS PLAN FAIL: $reason"
  puts $line
  set stream [open $::report w]
  puts $stream $line
  close $stream
  exit 1
}

if {$level ne "ume_top"} {
  fail "the buses are defined at ume_top, not at $level"
}

set design build/$level/final.odb
if {[info exists ::env(BUS_PLAN_DB)]} {
  set design $::env(BUS_PLAN_DB)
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
set units [$block getDbUnitsPerMicron]
set top_level [[[[ord::get_db] getTech] findLayer $top_routing_layer] getRoutingLevel]

# partitions
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      fail "partition [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_sched} {
  if {![dict exists $outlines $name]} {
    fail "no partition $name in $design"
  }
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return partition
  }
  set name [$master getName]
  foreach {pattern kind} {^(BUF|HB|CKBUF) buffer ^(INV|CKINV) inverter ^(DFF|SDF) register ^TIE tie} {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan flops have only QN, so synthesis puts an inverter behind each register. That
# inverter is counted with its register, not as a repeater, also when buffers sit between.
proc follows_register {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [signal_pin $inst 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    switch [cell_kind $driver] {
      register {
        return 1
      }
      buffer {
        set inst $driver
      }
      default {
        return 0
      }
    }
  }
  return 0
}

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc accumulate {table_name key value} {
  upvar $table_name table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

# bus segments
# An anchor is a port group or the pins of one partition, and the far end is a partition
# or the top's own logic (an empty name).
set segments {}
foreach bank {0 1 2 3} {
  set tile u_tile$bank
  lappend segments \
    [list fab_in$bank   ports "" "fab_in${bank}_*"  u_spine$bank ""] \
    [list lane_in$bank  u_spine$bank $tile lane_in_*  $tile ""] \
    [list lane_out$bank $tile $tile lane_out_* u_spine$bank ""] \
    [list fab_out$bank  u_spine$bank "" "fab_out${bank}_*" ports ""] \
    [list fire$bank     u_sched $tile fire_*     $tile u_sched] \
    [list staged$bank   $tile $tile staged_*   u_sched u_sched] \
    [list cfg$bank      u_sched $tile cfg_*      $tile u_sched]
}
lappend segments \
  [list cfg_spine u_sched u_sched {cfg_clear cfg_lane_enable} u_spine0-3 ""] \
  [list tbl  control u_sched tbl_* u_sched ""] \
  [list edge "edge intake" u_sched {edge_* step_done} u_sched ""]

proc anchor_pins {anchor patterns} {
  set pins {}
  if {$anchor eq ""} {
    foreach bterm [$::block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend pins [list $bterm [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}]]
          break
        }
      }
    }
  } else {
    set inst [$::block findInst $anchor]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend pins [list $iterm $anchor/$name [$iterm isOutputSignal]]
          break
        }
      }
    }
  }
  return $pins
}

# net length by layer
# A routed net is measured on its wire, a globally routed one on its guides (centre to centre
# of the gcells), and a placed one by its half perimeter.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      return ""
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
        set box [$bpin getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      return ""
    }
  }
  return $points
}

# A wire within 1 um of an outline is taken as outside, because pins and channel
# wires lie on the partition's edge.
proc inside {x y name} {
  lassign [dict get $::outlines $name] x0 y0 x1 y1
  set margin $::units
  return [expr {$x > $x0 + $margin && $x < $x1 - $margin && $y > $y0 + $margin && $y < $y1 - $margin}]
}

# length of a straight piece that lies inside an outline
proc clipped {x0 y0 x1 y1 name} {
  lassign [dict get $::outlines $name] bx0 by0 bx1 by1
  set margin $::units
  set left [expr {max(min($x0, $x1), $bx0 + $margin)}]
  set right [expr {min(max($x0, $x1), $bx1 - $margin)}]
  set bottom [expr {max(min($y0, $y1), $by0 + $margin)}]
  set top [expr {min(max($y0, $y1), $by1 - $margin)}]
  if {$left > $right || $bottom > $top} {
    return 0.0
  }
  return [expr {($right - $left) + ($top - $bottom)}]
}

set net_cache {}
proc net_length {net} {
  if {[dict exists $::net_cache $net]} {
    return [dict get $::net_cache $net]
  }
  set connected {}
  foreach iterm [$net getITerms] {
    lappend connected [[$iterm getInst] getName]
  }
  set strangers {}
  foreach name [dict keys $::outlines] {
    if {$name ni $connected} {
      lappend strangers $name
    }
  }
  set layers {}
  set crossed {}

  set wire [$net getWire]
  set guides [$net getGuides]
  if {$wire ne "NULL" && ![$wire isGlobalWire]} {
    set source routed
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        accumulate layers [$layer getName] [microns [$shape getLength]]
        set box [$shape getBox]
        foreach name $strangers {
          set length [microns [clipped [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]]
          if {$length > 0} {
            dict lappend crossed $name [list [$layer getRoutingLevel] $length]
          }
        }
      }
    }
  } elseif {[llength $guides]} {
    set source guides
    foreach guide $guides {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set length [microns [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]]
      accumulate layers [$layer getName] $length
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach name $strangers {
        if {[inside $x $y $name]} {
          dict lappend crossed $name [list [$layer getRoutingLevel] $length]
        }
      }
    }
  } else {
    set source placed
    set points [pin_points $net]
    if {[llength $points] < 4} {
      fail "net [$net getName] has no route and no placed pins"
    }
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    dict set layers unrouted $length
  }

  set total 0.0
  dict for {layer length} $layers {
    set total [expr {$total + $length}]
  }
  set result [list $source $total $layers $crossed]
  dict set ::net_cache $net $result
  return $result
}

# walk of one bit
# The walk follows the net through buffers and inverters. Between two partitions it also
# passes registers, which are then stations at the top. Toward the top's own logic it stops
# at the first register, or looks up to three gates further for the registers behind a mux.
proc registers_behind {inst forward depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      switch [cell_kind $next] {
        register {
          if {!$forward || [[$other getMTerm] getName] eq "D"} {
            lappend found [$next getName]
          }
        }
        logic - buffer - inverter {
          lappend found {*}[registers_behind $next $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc visit {net forward stages} {
  upvar #0 bit bit
  if {[dict exists $bit nets $net]} {
    return
  }
  dict set bit nets $net 1
  set far [dict get $bit far]
  set near [dict get $bit near]

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      if {[cell_kind $inst] eq "partition" && $name ni [list $near $far]} {
        dict set bit shared $name 1
      }
      continue
    }
    switch [cell_kind $inst] {
      partition {
        dict lappend bit ends $name
        dict set bit stages [expr {max([dict get $bit stages], $stages)}]
      }
      buffer - inverter {
        set kind [cell_kind $inst]
        if {$kind eq "inverter" && [follows_register $inst]} {
          set kind polarity
        }
        dict set bit repeaters $name $kind
        set next [signal_pin $inst $forward]
        if {$next ne "" && [$next getNet] ne "NULL"} {
          visit [$next getNet] $forward $stages
        }
      }
      register {
        set arrival [expr {$forward ? [[$iterm getMTerm] getName] : "D"}]
        if {$arrival ne "D"} {
          continue
        }
        dict set bit flops $name 1
        if {$far eq ""} {
          dict lappend bit ends top
          dict set bit stages [expr {max([dict get $bit stages], $stages + 1)}]
        } else {
          set next [expr {$forward ? [signal_pin $inst 1] : [$inst findITerm D]}]
          if {$next ne "" && [$next getNet] ne "NULL"} {
            visit [$next getNet] $forward [expr {$stages + 1}]
          }
        }
      }
      tie {
        dict lappend bit ends tie
      }
      logic {
        dict lappend bit ends [expr {$far eq "" ? "top" : "logic"}]
        if {$far eq ""} {
          set behind [registers_behind $inst $forward 3]
          foreach flop $behind {
            dict set bit flops $flop 1
          }
          if {[llength $behind]} {
            dict set bit stages [expr {max([dict get $bit stages], $stages + 1)}]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[dict get $bit pin] eq $bterm} {
      continue
    }
    if {$forward ? [$bterm getIoType] eq "OUTPUT" : [$bterm getIoType] eq "INPUT"} {
      dict lappend bit ends ports
    }
  }
}

# segment table
proc percent {part whole} {
  if {$whole <= 0} {
    return 0
  }
  return [expr {round(100.0 * $part / $whole)}]
}

set rows {}
set notes {}
set length_sources {}
set header [format "%-9s %-12s %-12s %5s %8s %6s %9s %-8s %-36s %8s %8s %-16s %s" \
  segment from to bits stations flops repeaters length layers "net um" "bit um" over feedthrough]
foreach segment $segments {
  lassign $segment name from anchor patterns to far
  set pins [anchor_pins $anchor $patterns]
  if {![llength $pins]} {
    fail "$name: no pin matches [expr {$anchor eq "" ? "port" : $anchor}] $patterns"
  }

  set nets {}
  set repeaters {}
  set flops {}
  set stages 0
  set longest_bit 0.0
  set feedthrough {}
  set shared 0
  set astray {}
  foreach entry $pins {
    lassign $entry term label driver
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "$label is not connected"
    }
    set bit [dict create pin $term near $anchor far $far nets {} repeaters {} flops {} ends {} shared {} stages 0]
    visit $net $driver 0

    set bit_length 0.0
    dict for {bit_net unused} [dict get $bit nets] {
      dict set nets $bit_net 1
      set bit_length [expr {$bit_length + [lindex [net_length $bit_net] 1]}]
    }
    set longest_bit [expr {max($longest_bit, $bit_length)}]
    set repeaters [dict merge $repeaters [dict get $bit repeaters]]
    set flops [dict merge $flops [dict get $bit flops]]
    set stages [expr {max($stages, [dict get $bit stages])}]

    # a bit that misses its far end at the top and meets another partition passes through it
    set ends [lsort -unique [dict get $bit ends]]
    set wanted [expr {$far eq "" ? "top" : $far}]
    set others {}
    foreach end $ends {
      if {[dict exists $::outlines $end] && $end ni [list $anchor $far]} {
        lappend others $end
      }
    }
    if {$wanted in $ends} {
      if {[llength $others]} {
        dict set bit shared [lindex $others 0] 1
      }
    } else {
      if {[llength $others]} {
        foreach other $others {
          dict lappend feedthrough $other $label
        }
      } else {
        lappend astray "$label ends at [expr {[llength $ends] ? [join $ends {, }] : "nothing"}]"
      }
    }
    if {[dict size [dict get $bit shared]]} {
      incr shared
    }
  }

  # wire over the segment's nets
  set sources {}
  set layer_length {}
  set total 0.0
  set longest_net 0.0
  set over {}
  dict for {net unused} $nets {
    lassign [net_length $net] source length layers crossed
    dict incr sources $source
    set total [expr {$total + $length}]
    set longest_net [expr {max($longest_net, $length)}]
    dict for {layer value} $layers {
      accumulate layer_length $layer $value
    }
    dict for {partition pieces} $crossed {
      foreach piece $pieces {
        lassign $piece routing_level value
        if {$routing_level < $::top_level} {
          dict lappend feedthrough $partition "[$net getName] below $::top_routing_layer"
        } else {
          accumulate over $partition $value
        }
      }
    }
  }
  set length_sources [dict merge $length_sources $sources]
  if {[dict size $sources] == 1} {
    set source [string map {guides global} [dict keys $sources]]
  } else {
    set source mixed
    lappend notes "$name: nets [join [lmap {key value} $sources {format "%s %d" $key $value}] {, }]"
  }

  set layer_text unrouted
  if {![dict exists $sources placed]} {
    set shares {}
    foreach layer [lsort -dictionary [dict keys $layer_length]] {
      set share [percent [dict get $layer_length $layer] $total]
      if {$share > 0} {
        lappend shares "$layer $share%"
      }
    }
    set layer_text [join $shares " "]
  }
  set over_text [expr {[dict exists $sources placed] ? "n/a" : "none"}]
  if {[dict size $over]} {
    set over_text [join [dict values [dict map {partition value} $over {format "%s %.0f" $partition $value}]] ", "]
  }
  set feedthrough_text none
  if {[dict size $feedthrough]} {
    set feedthrough_text [join [dict keys $feedthrough] ", "]
    dict for {partition items} $feedthrough {
      set items [lsort -unique $items]
      lappend notes "$name: enters $partition, [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? " and [expr {[llength $items] - 3}] more" : ""}]"
    }
  }

  set kinds [dict values $repeaters]
  set buffers [llength [lsearch -all $kinds buffer]]
  set inverters [llength [lsearch -all $kinds inverter]]
  lappend rows [format "%-9s %-12s %-12s %5d %8d %6d %9s %-8s %-36s %8.1f %8.1f %-16s %s" \
    $name $from $to [llength $pins] $stages [dict size $flops] "$buffers/$inverters" $source $layer_text \
    $longest_net $longest_bit $over_text $feedthrough_text]

  if {$shared} {
    lappend notes "$name: $shared bits also load other partitions (broadcast), and their length counts the whole net"
  }
  foreach item [lrange $astray 0 4] {
    lappend notes "$name: $item"
  }
  if {[llength $astray] > 5} {
    lappend notes "$name: [expr {[llength $astray] - 5}] more bits that end neither at $to nor in another partition"
  }
}

# report
set lines [list "bus plan of $design" "" $header {*}$rows ""]
lappend lines "repeaters: buffers/inverters at the top, without the inverter that follows each register" \
  "net um: longest net, bit um: longest bit through its repeaters"
if {[dict exists $length_sources placed]} {
  lappend lines "placed: not routed, so lengths are half perimeters, layers are unknown and a feedthrough is found only by its pins"
}
if {[dict exists $length_sources guides]} {
  lappend lines "global: lengths, layers and crossings from the global route guides"
}
if {[llength $notes]} {
  lappend lines "" {*}$notes
}
lappend lines "" "BUS PLAN DONE"
set stream [open $report w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
