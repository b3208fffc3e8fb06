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
    set net [odb::dbNet_create $block $name]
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

# mean FF latency of the sinks behind each delay point, registers and macros apart
proc group_latencies {} {
  global macro_masters
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      if {![dict exists $corners fast]} {
        continue
      }
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || $term eq ""} {
        continue
      }
      set point [delay_point $term]
      set kind [expr {[[[$term getInst] getMaster] getName] in $macro_masters ? "macro" : "register"}]
      set key [list $kind [expr {$point eq "" ? "" : [$point getName]}]]
      dict lappend groups $key [dict get $corners fast]
    }
  }
  return [dict map {key values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The tree builder balances each gated branch on its own, and the gated groups came out
# up to 100 ps apart, which failed hold at the input ports against the mean arrival. Each
# gate, leaf buffer and macro clock buffer is delayed by whole buffers until its sinks'
# mean latency at FF, where hold is judged, is within 5 ps of the latest group of registers.
proc balance_clock_groups {refresh} {
  global step_delay
  set block [ord::get_db_block]
  if {![info exists ::clock_delays]} {
    set ::clock_delays 0
    foreach inst [$block getInsts] {
      if {[regexp {^clkdelay_([0-9]+)$} [$inst getName] -> index]} {
        set ::clock_delays [expr {max($::clock_delays, $index)}]
      }
    }
  }
  set step_delay 15e-12
  set means [group_latencies]
  set target 0
  dict for {key mean} $means {
    if {[lindex $key 0] eq "register"} {
      set target [expr {max($target, $mean)}]
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set added {}
    dict for {key mean} $means {
      set count [expr {int(($target - $mean) / $step_delay)}]
      if {[lindex $key 1] eq "" || $target - $mean < 5e-12 || $count < 1} {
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
    set gained 0.0
    set buffers 0
    dict for {key count} $added {
      if {[dict exists $means $key]} {
        set gained [expr {$gained + [dict get $means $key] - [dict get $before $key]}]
        incr buffers $count
      }
    }
    if {$buffers} {
      set step_delay [expr {max(5e-12, $gained / $buffers)}]
    }
    puts [format "clock groups pass %d: target %.1f ps, %d delay buffers, %.1f ps each" \
      $pass [expr {$target * 1e12}] $::clock_delays [expr {$step_delay * 1e12}]]
  }
}
