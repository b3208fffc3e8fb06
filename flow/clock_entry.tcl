# Clock entry of a partition ahead of the tree.
#
# The tree builder puts its root at the centre of the sinks, 119 um east of the tile's
# clock pin, behind a wire that repair buffered halfway, so the root was reached only
# 82 ps after the pin at FF. Its branches to the intake, west of the staging stacks,
# then ran back across the stacks, and once globally routed those nets took 40 to 60 ps
# more than placement had estimated. The pin now drives two strong buffers beside it:
# one feeds the tree of every sink east of the stacks, the other a tree of its own for
# the sinks west of them, so no clock net crosses the stacks. The west tree comes out
# early and is brought to the others by the group balance.

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc entry_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_at $buffer $x $y
  return $net
}

# returns the nets that the tree builder is to build: the two entry nets
proc split_clock_entry {port west_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]
  lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found pin_x pin_y
  set x [expr {max(1.0, $pin_x / double($dbu))}]
  set y [expr {$pin_y / double($dbu)}]

  set sinks {}
  foreach term [$root getITerms] {
    if {![$term isOutputSignal]} {
      lappend sinks $term
    }
  }
  foreach term $sinks {
    $term disconnect
  }
  set east [entry_buffer clk_entry_east BUFx24_ASAP7_75t_L $root $x [expr {$y - 1.0}]]
  set west [entry_buffer clk_entry_west BUFx12_ASAP7_75t_L $root $x [expr {$y - 2.5}]]

  set counts {0 0}
  foreach term $sinks {
    lassign [$term getAvgXY] found sink_x sink_y
    if {$sink_x / double($dbu) < $west_limit} {
      $term connect $west
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    } else {
      $term connect $east
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    }
  }
  puts "clock entry: [lindex $counts 0] sinks east of $west_limit um, [lindex $counts 1] west"
  return [list [$east getName] [$west getName]]
}

# Gates that drive their registers directly: each copy serves at most a few registers
# close together, so no tree is built below it and a gated register is reached through
# the gate alone. The copies are sized up to carry the load.
proc size_clock_gates {master} {
  set target [[ord::get_db] findMaster $master]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $target
      incr count
    }
  }
  puts "clock gates sized to $master: $count"
}

# mean latency at FF and SS of the sinks whose clock passes through an entry buffer
proc entry_latency {name} {
  set sums {0.0 0.0}
  set count 0
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq "" || ![dict exists $corners fast]} {
        continue
      }
      set net [$term getNet]
      while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $name} {
          lset sums 0 [expr {[lindex $sums 0] + [dict get $corners fast]}]
          lset sums 1 [expr {[lindex $sums 1] + [dict get $corners slow]}]
          incr count
          break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
          set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
    }
  }
  if {!$count} {
    error "no sink behind $name"
  }
  return [lmap sum $sums {expr {$sum / $count}}]
}

# delay one entry buffer by whole buffers until its sinks' mean meets the other's, FF and SS alike
proc delay_entry {early late refresh} {
  set block [ord::get_db_block]
  set steps {15e-12 25e-12}
  for {set pass 0} {$pass < 2} {incr pass} {
    set first [entry_latency $early]
    set second [entry_latency $late]
    set count [expr {int(round(((([lindex $second 0] - [lindex $first 0]) / [lindex $steps 0]) + \
      (([lindex $second 1] - [lindex $first 1]) / [lindex $steps 1])) / 2.0))}]
    puts [format "entry %s at %.1f and %.1f ps (FF, SS), %s at %.1f and %.1f, %d delay buffers" $early \
      [expr {[lindex $first 0] * 1e12}] [expr {[lindex $first 1] * 1e12}] $late \
      [expr {[lindex $second 0] * 1e12}] [expr {[lindex $second 1] * 1e12}] $count]
    if {$count < 1} {
      break
    }
    delay_clock_pin [[$block findInst $early] findITerm A] $count
    eval $refresh
    set after [entry_latency $early]
    set steps [lmap a $after b $first {expr {max(5e-12, ($a - $b) / $count)}}]
  }
}
