proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# where a sink's clock can be delayed: its clock gate, its leaf buffer on the free tree,
# or a macro's own clock buffer
proc delay_point {term} {
  global macro_masters
  set inst [$term getInst]
  set net [$term getNet]
  if {[[$inst getMaster] getName] in $macro_masters} {
    return [[driver_of $net] getInst]
  }
  set leaf ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $leaf
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![string match BUF* $master]} {
      return $leaf
    }
    if {$leaf eq ""} {
      set leaf [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc delay_clock_pin {term count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [$term getAvgXY] found x y
  set source [$term getNet]
  $term disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name clkdelay_[incr ::clock_delays]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  $term connect $source
}

# At the top a leaf of the free tree also drives clock gates, whose groups would follow
# its delay, so only the leaf's own registers are moved behind the chain of buffers.
proc delay_leaf_registers {leaf count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set source [[$leaf findITerm Y] getNet]
  set terms {}
  set xs {}
  set ys {}
  foreach term [$source getITerms] {
    if {[string match SDF* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      lappend terms $term
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $terms]} {
    return
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  for {set step 0} {$step < $count} {incr step} {
    set name clkdelay_[incr ::clock_delays]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  foreach term $terms {
    $term disconnect
    $term connect $source
  }
}

# mean latency of the sinks behind each delay point at each corner, registers and macros apart
proc group_latencies {} {
  global macro_masters
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {![dict exists $corners fast] || ![dict exists $corners slow]} {
        continue
      }
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq ""} {
        continue
      }
      set point [delay_point $term]
      set kind [expr {[[[$term getInst] getMaster] getName] in $macro_masters ? "macro" : "register"}]
      set key [list $kind [expr {$point eq "" ? "" : [$point getName]}]]
      dict lappend groups $key [list [dict get $corners fast] [dict get $corners slow]]
    }
  }
  return [dict map {key values} $groups {
    set count [llength $values]
    list [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}]
  }]
}

# Take up to count delay buffers off the chain that drives a delay point's clock pin.
proc undelay_clock_pin {term count} {
  set removed 0
  while {$removed < $count} {
    set net [$term getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkdelay_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set source [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        $load disconnect
        $load connect $source
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# A group that stands out late behind delay buffers of an earlier balance, where routing
# gave a chain's wire far more delay than its estimate (51 ps on one net beside the
# staging stacks), would set the target for every other group. It loses those buffers
# first, down to the latest group without such an excess.
proc trim_late_groups {means} {
  set block [ord::get_db_block]
  set registers [lsort -real -decreasing [lmap {key latency} $means {
    expr {[lindex $key 0] eq "register" ? [lindex $latency 0] : [continue]}}]]
  if {[llength $registers] < 20} {
    return 0
  }
  set limit [lindex $registers [expr {[llength $registers] / 50}]]
  set trimmed 0
  dict for {key latency} $means {
    set excess [expr {[lindex $latency 0] - $limit}]
    if {[lindex $key 0] ne "register" || [lindex $key 1] eq "" || $excess < 10e-12} {
      continue
    }
    set point [$block findInst [lindex $key 1]]
    set pin [expr {[string match ICG* [[$point getMaster] getName]] ? "CLK" : "A"}]
    incr trimmed [undelay_clock_pin [$point findITerm $pin] [expr {int(round($excess / 15e-12))}]]
  }
  puts [format "clock groups above %.1f ps at FF: %d delay buffers taken off" [expr {$limit * 1e12}] $trimmed]
  return $trimmed
}

# The tree builder balances each gated branch on its own, and the gated groups came out
# up to 100 ps apart, which failed hold at the input ports against the mean arrival. Each
# gate, leaf buffer and macro clock buffer is delayed by whole buffers until its sinks'
# mean latency is near the latest group of registers. A balance at FF alone left groups
# 90 ps from the mean at SS, where wire weighs less than in the buffers that are added, so
# the count is the mean of what FF and SS each ask for.
proc balance_clock_groups {refresh} {
  global step_delays
  set block [ord::get_db_block]
  if {![info exists ::clock_delays]} {
    set ::clock_delays 0
    foreach inst [$block getInsts] {
      if {[regexp {^clkdelay_([0-9]+)$} [$inst getName] -> index]} {
        set ::clock_delays [expr {max($::clock_delays, $index)}]
      }
    }
  }
  set step_delays {15e-12 25e-12}
  set means [group_latencies]
  if {[trim_late_groups $means]} {
    eval $refresh
    set means [group_latencies]
  }
  set targets {0 0}
  dict for {key latency} $means {
    if {[lindex $key 0] eq "register"} {
      foreach corner {0 1} {
        lset targets $corner [expr {max([lindex $targets $corner], [lindex $latency $corner])}]
      }
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set added {}
    dict for {key latency} $means {
      set steps {}
      foreach corner {0 1} {
        lappend steps [expr {([lindex $targets $corner] - [lindex $latency $corner]) / [lindex $step_delays $corner]}]
      }
      set count [expr {int(([lindex $steps 0] + [lindex $steps 1]) / 2.0)}]
      set short [expr {[lindex $targets 0] - [lindex $latency 0]}]
      if {[lindex $key 1] eq "" || $short < 5e-12 || $count < 1} {
        continue
      }
      set point [$block findInst [lindex $key 1]]
      set master [[$point getMaster] getName]
      if {[info exists ::split_shared_leaves] && [lindex $key 0] eq "register" && [string match BUF* $master]} {
        delay_leaf_registers $point $count
      } else {
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        delay_clock_pin [$point findITerm $pin] $count
      }
      dict set added $key $count
    }
    if {![dict size $added]} {
      break
    }
    eval $refresh
    set before $means
    set means [group_latencies]
    set gained {0.0 0.0}
    set buffers 0
    dict for {key count} $added {
      if {[dict exists $means $key]} {
        foreach corner {0 1} {
          lset gained $corner [expr {[lindex $gained $corner] + [lindex [dict get $means $key] $corner] - [lindex [dict get $before $key] $corner]}]
        }
        incr buffers $count
      }
    }
    if {$buffers} {
      set step_delays [lmap total $gained {expr {max(5e-12, $total / $buffers)}}]
    }
    puts [format "clock groups pass %d: target %.1f ps at FF and %.1f at SS, %d delay buffers, %.1f and %.1f ps each" \
      $pass [expr {[lindex $targets 0] * 1e12}] [expr {[lindex $targets 1] * 1e12}] $::clock_delays \
      [expr {[lindex $step_delays 0] * 1e12}] [expr {[lindex $step_delays 1] * 1e12}]]
  }
}
