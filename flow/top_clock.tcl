# Top clock distribution ahead of the tree.
#
# The tree builder fed the partitions' clock pins and the top's registers from one tree
# rooted at the centre of its sinks, so the top's registers shared little of their clock
# path with the tiles they exchange data with, and the derates took a tenth of the whole
# latency from every boundary path. The distribution is built here instead:
#   - a trunk from the clk pin down the spine, split into an H to the four tiles' clock
#     pins, the same buffer count and wire to each;
#   - a branch along the channel above u_sched to its clock pin, with the buffers that
#     the scheduler's shorter insertion leaves room for;
#   - beside each tile's pin, the spine registers of its lane, and beside u_sched's pin
#     the north-east box's registers, each group behind a chain of delay buffers that
#     stands in for the partition's insertion.
# Input capture registers and output launch registers are separate groups, so that
# each can be set ahead of or behind its partition within the port skew limit.

source flow/clock_entry.tcl

proc term_location {term} {
  lassign [$term getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# the insertion of a partition's registers behind its clock pin, from its timing view
proc partition_insertion {partition view} {
  set stream [open build/$partition/abstract/${partition}_$view.lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "no $kind clock tree path in the $view view of $partition"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
}

# registers whose output reaches an output port through buffers only
proc drives_output {inst} {
  foreach name {QN Q} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      break
    }
  }
  set nets [list [$term getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isOutputSignal] && ([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
          lappend next [[[$load getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# a clock gate launches toward the ports when most of its registers do
proc gate_drives_output {gate} {
  set outputs 0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    incr count
    incr outputs [drives_output [$term getInst]]
  }
  return [expr {$count > 0 && 2 * $outputs > $count}]
}

proc build_top_clock {port} {
  set block [ord::get_db_block]
  set tiles [instances_of ume_tile]
  set sched [lindex [instances_of ume_sched] 0]
  set root [[$block findBTerm $port] getNet]
  set master BUFx16f_ASAP7_75t_L

  set sinks {}
  foreach term [$root getITerms] {
    if {![$term isOutputSignal]} {
      lappend sinks $term
    }
  }
  foreach term $sinks {
    $term disconnect
  }

  # trunk and H, at the centre of the spine
  set spine_x [expr {[microns [[[lindex $tiles 0] getBBox] xMin]] / 2.0}]
  lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set tile_ys [lmap tile $tiles {lindex [term_location [$tile findITerm clk]] 1}]
  set h_y [expr {([tcl::mathfunc::min {*}$tile_ys] + [tcl::mathfunc::max {*}$tile_ys]) / 2.0}]
  set entry [entry_buffer top_clk_entry $master $root $pin_x [expr {$pin_y - 2.0}]]
  set middle [entry_buffer top_clk_trunk $master $entry $spine_x [expr {($pin_y + $h_y) / 2.0}]]
  set h [entry_buffer top_clk_h $master $middle $spine_x $h_y]
  set lower [entry_buffer top_clk_h_low $master $h $spine_x [expr {([lindex $tile_ys 0] + [lindex $tile_ys 1]) / 2.0}]]
  set upper [entry_buffer top_clk_h_high $master $h $spine_x [expr {([lindex $tile_ys 2] + [lindex $tile_ys 3]) / 2.0}]]
  set lanes {}
  foreach bank {0 1 2 3} tile $tiles y $tile_ys {
    set parent [expr {$bank < 2 ? $lower : $upper}]
    set lane [entry_buffer top_clk_tile$bank $master $parent $spine_x $y]
    [$tile findITerm clk] connect $lane
    lappend lanes $lane
  }

  # scheduler branch along the channel nearest to its clock pin
  lassign [term_location [$sched findITerm clk]] sched_x sched_y
  set channel_y ""
  foreach below [lrange $tiles 0 end-1] above [lrange $tiles 1 end] {
    set y [expr {([microns [[$below getBBox] yMax]] + [microns [[$above getBBox] yMin]]) / 2.0}]
    if {$channel_y eq "" || abs($y - $sched_y) < abs($channel_y - $sched_y)} {
      set channel_y $y
    }
  }
  set end_x [expr {([microns [[[lindex $tiles 0] getBBox] xMax]] + [microns [[$sched getBBox] xMin]]) / 2.0}]
  set hops [expr {int(ceil(($end_x - $spine_x) / 50.0))}]
  set source [entry_buffer top_clk_sched_turn $master $middle $spine_x $channel_y]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$spine_x + $hop * ($end_x - $spine_x) / $hops}]
    set source [entry_buffer top_clk_sched$hop $master $source $x $channel_y]
  }
  [$sched findITerm clk] connect $source
  set box_parent $source

  # register groups beside their branch
  set tiles_west [microns [[[lindex $tiles 0] getBBox] xMin]]
  set tiles_east [microns [[[lindex $tiles 0] getBBox] xMax]]
  set groups {}
  foreach term $sinks {
    set inst [$term getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name in {ume_tile ume_sched}} {
      continue
    }
    lassign [term_location $term] x y
    if {$x > $tiles_east} {
      set branch box
    } else {
      set bank 0
      set distance inf
      foreach index {0 1 2 3} tile_y $tile_ys {
        set box [[lindex $tiles $index] getBBox]
        set d [expr {$y < [microns [$box yMin]] ? [microns [$box yMin]] - $y : ($y > [microns [$box yMax]] ? $y - [microns [$box yMax]] : 0.0)}]
        if {$d < $distance} {
          set distance $d
          set bank $index
        }
      }
      set branch lane$bank
    }
    if {[string match ICG* $master_name]} {
      set side [expr {[gate_drives_output $inst] ? "launch" : "capture"}]
      set kind gates
    } else {
      set side [expr {[drives_output $inst] ? "launch" : "capture"}]
      set kind registers
    }
    dict lappend groups "$branch $side $kind" $term
  }

  set tree_nets {}
  set ::top_clock_groups {}
  dict for {key terms} $groups {
    lassign $key branch side kind
    if {$branch eq "box"} {
      set parent $box_parent
      set x [expr {$end_x - 1.0}]
      set y [expr {$channel_y + 3.0}]
    } else {
      set bank [string range $branch 4 end]
      set parent [lindex $lanes $bank]
      set x $spine_x
      set y [lindex $tile_ys $bank]
    }
    set name top_clk_${branch}_${side}_$kind
    set net [entry_buffer $name BUFx12_ASAP7_75t_L $parent [expr {$x + 1.0}] [expr {$y - ($side eq "launch" ? 2.0 : 1.0)}]]
    foreach term $terms {
      $term connect $net
    }
    lappend tree_nets [$net getName]
    lappend ::top_clock_groups [list $name $branch $side]
    puts "top clock group $name: [llength $terms] sinks"
  }

  # every gate's own tree, and the control clock
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend tree_nets [$net getName]
      }
    }
  }
  foreach other $::other_clock_ports {
    lappend tree_nets [[[$block findBTerm $other] getNet] getName]
  }
  return $tree_nets
}

# A chain of delay buffers whose stages alternate between two points a hop apart, so that
# each stage drives a wire like the partitions' own tree stages and scales alike from FF
# to SS. Buffers stacked on one spot scaled by 1.72 against the tile's 1.57.
proc delay_chain_along {term count master hop} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  lassign [term_location $term] x y
  set die [$block getDieArea]
  set away [expr {$y + $hop < [microns [$die yMax]] - 2.0 ? $y + $hop : $y - $hop}]
  set source [$term getNet]
  $term disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name clkdelay_[incr ::clock_delays]
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    place_at $buffer $x [expr {$step % 2 ? $y : $away}]
    set source $net
  }
  $term connect $source
}

# the groups of a database whose tree was built in an earlier session
proc rebuild_top_clock_groups {} {
  set ::top_clock_groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^top_clk_(lane[0-3]|box)_(capture|launch)_(gates|registers)$} [$inst getName] -> branch side kind]} {
      lappend ::top_clock_groups [list [$inst getName] $branch $side]
    }
  }
  if {![llength $::top_clock_groups]} {
    error "no top clock group in the database"
  }
}

# mean latency of the registers behind a driver, at FF and SS
proc driver_latency {name} {
  return [entry_latency $name]
}

# The partitions' registers sit at their pin's arrival plus the insertion of their view.
# The scheduler's pin is delayed to the tiles' registers, then every group of the top's
# registers to its partition, input capture groups ahead by the offset and output launch
# groups behind it, each by whole delay buffers counted at FF and SS alike.
proc balance_top_clock {offsets refresh} {
  set block [ord::get_db_block]
  set tiles [instances_of ume_tile]
  set sched [lindex [instances_of ume_sched] 0]
  set tile_insertion [list [partition_insertion ume_tile fast] [partition_insertion ume_tile slow]]
  set sched_insertion [list [partition_insertion ume_sched fast] [partition_insertion ume_sched slow]]
  set steps {17e-12 27e-12}
  if {![info exists ::clock_delays]} {
    set ::clock_delays 0
    foreach inst [$block getInsts] {
      if {[regexp {^clkdelay_([0-9]+)$} [$inst getName] -> index]} {
        set ::clock_delays [expr {max($::clock_delays, $index)}]
      }
    }
  }

  proc pin_arrival {term} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clock [lindex [dict keys $found] 0]
    return [list [dict get $found $clock fast] [dict get $found $clock slow]]
  }
  proc chain_count {target latency steps} {
    set sum 0.0
    foreach corner {0 1} {
      set sum [expr {$sum + ([lindex $target $corner] - [lindex $latency $corner]) / [lindex $steps $corner]}]
    }
    return [expr {int(round($sum / 2.0))}]
  }

  # tiles' registers, then the scheduler's
  for {set pass 0} {$pass < 2} {incr pass} {
    set tile_latency {0.0 0.0}
    foreach tile $tiles {
      set arrival [pin_arrival [$tile findITerm clk]]
      set tile_latency [lmap total $tile_latency value $arrival insertion $tile_insertion {expr {$total + ($value + $insertion) / 4.0}}]
    }
    set sched_latency [lmap value [pin_arrival [$sched findITerm clk]] insertion $sched_insertion {expr {$value + $insertion}}]
    set count [chain_count $tile_latency $sched_latency $steps]
    puts [format "top clock: tiles' registers at %.1f and %.1f ps (FF, SS), scheduler's at %.1f and %.1f, %d delay buffers" \
      [expr {[lindex $tile_latency 0] * 1e12}] [expr {[lindex $tile_latency 1] * 1e12}] \
      [expr {[lindex $sched_latency 0] * 1e12}] [expr {[lindex $sched_latency 1] * 1e12}] $count]
    if {$count < 1} {
      break
    }
    delay_chain_along [$sched findITerm clk] $count {*}$::top_clock_chain
    eval $refresh
  }

  # the top's groups against their partition
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach group $::top_clock_groups {
      lassign $group name branch side
      if {$branch eq "box"} {
        set arrival [pin_arrival [$sched findITerm clk]]
        set target [lmap value $arrival insertion $sched_insertion {expr {$value + $insertion}}]
      } else {
        set tile [lindex $tiles [string range $branch 4 end]]
        set arrival [pin_arrival [$tile findITerm clk]]
        set target [lmap value $arrival insertion $tile_insertion {expr {$value + $insertion}}]
      }
      set offset [expr {$side eq "launch" ? [lindex $offsets 1] : -[lindex $offsets 0]}]
      set target [lmap value $target scale {1.0 1.6} {expr {$value + $offset * $scale}}]
      set latency [driver_latency $name]
      set count [chain_count $target $latency $steps]
      puts [format "top clock group %s pass %d: at %.1f and %.1f ps (FF, SS), aim %.1f and %.1f, %d delay buffers" \
        $name $pass [expr {[lindex $latency 0] * 1e12}] [expr {[lindex $latency 1] * 1e12}] \
        [expr {[lindex $target 0] * 1e12}] [expr {[lindex $target 1] * 1e12}] $count]
      if {$count > 0} {
        delay_chain_along [[$block findInst $name] findITerm A] $count {*}$::top_clock_chain
        incr added $count
      }
    }
    if {!$added} {
      break
    }
    eval $refresh
  }
}
