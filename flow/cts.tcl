source flow/load.tcl
source flow/corners.tcl
read_db $out/stitch.odb
read_corners
read_constraints
source flow/clock_groups.tcl
set block [ord::get_db_block]

# reset tree
# repair_design buffers the reset as a chain whose depth follows the placement. The
# chain is replaced by a tree of clusters of at most 16 loads, each buffer at the centre
# of its loads, so the depth is fixed by the load count.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

proc build_reset_tree {port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set root [[$block findBTerm $port] getNet]

  # keep the port buffer, take every buffer behind it apart
  set start $root
  set port_loads [$root getITerms]
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
      set start [[$port_buffer findITerm Y] getNet]
    }
  }
  set loads {}
  set nets [list $start]
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        lappend nets $next
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lassign [$term getAvgXY] found x y
        lappend loads [list $term $x $y]
      }
    }
    if {$net ne $start} {
      odb::dbNet_destroy $net
    }
  }

  set level 0
  while {[llength $loads] > 16} {
    set drivers {}
    foreach group [split_loads $loads 16] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set name reset_tree_${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set term [lindex $load 0]
        $term disconnect
        $term connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set loads $drivers
    incr level
  }
  foreach load $loads {
    set term [lindex $load 0]
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $start
  }
  puts "reset tree on $port: $removed buffers removed, $level levels"
}

if {$level ne "ume_top"} {
  build_reset_tree rst_n
}

# the SRAMs' clock pins stay off the tree builder and are hung on the register tree after it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk wclk rclk}} {
      lappend terms $term
    }
  }
  lappend macro_clocks [list $inst [[lindex $terms 0] getNet] $terms]
  foreach term $terms {
    $term disconnect
  }
}

# clock gates whose registers lie far apart are copied, one copy to each cluster
if {[info exists clone_gate_limit]} {
  source flow/clone_gates.tcl
  clone_gates {*}$clone_gate_limit
}

# gates sized to drive their registers, and the clock entry split at the stacks
set tree_options {}
if {[info exists clock_gate_master]} {
  source flow/clock_entry.tcl
  size_clock_gates $clock_gate_master
}
if {[info exists clock_west_limit]} {
  set entry_nets [split_clock_entry clk $clock_west_limit]
  lappend tree_options -clk_nets [join $entry_nets " "]
}
if {[info exists top_clock_offset]} {
  source flow/top_clock.tcl
  set top_nets [build_top_clock clk]
  lappend tree_options -clk_nets [join $top_nets " "]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$tree_options

# the nets of a tree below a root net that drive registers or clock gates
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $name] || [string match ICG* $name]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The tree builder once left the clock pin of one gate copy unconnected
# (u_pipeline.u_s2_gate.u_icg_copy31 in the tile, two registers), with no message. Such
# a gate is hung on the leaf net nearest to it, and the group balance below brings it to
# the others. The stage stops if a register, gate or macro clock pin is still left open.
proc clock_pins_open {} {
  global macro_masters
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match SDF* $master]} {
      set pins {CLK}
    } elseif {$master in $macro_masters} {
      set pins {clk wclk rclk}
    } else {
      continue
    }
    foreach pin $pins {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] eq "NULL"} {
        lappend open $term
      }
    }
  }
  return $open
}

set clock_root [[$block findBTerm clk] getNet]
set hung 0
foreach term [clock_pins_open] {
  set inst [$term getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$term getAvgXY] found x y
  set nearest ""
  set distance inf
  foreach leaf [leaf_nets $clock_root] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf net for the clock of [$inst getName]"
  }
  $term connect $nearest
  puts [format "clock gate %s left without a clock by the tree: hung on %s, %.1f um away" \
    [$inst getName] [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  incr hung
}
puts "clock gates hung on a leaf after the tree: $hung"

# Each macro gets a buffer of its own beside the leaf buffer nearest to its clock pins,
# driven from the same net, so that it sees the leaf level's latency without loading a leaf.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry inst net terms
  lassign [[lindex $terms 0] getAvgXY] found x y
  set parent $net
  set distance inf
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $distance} {
      set distance $d
      set parent [$input getNet]
    }
  }
  set name clkbuf_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach term $terms {
    $term connect $clock_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "macro clock buffers: [llength $macro_clocks]"
set open [clock_pins_open]
if {[llength $open]} {
  error "clock pins without a net after the tree: [lmap term $open {format %s/%s [[$term getInst] getName] [[$term getMTerm] getName]}]"
}

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable
detailed_placement
estimate_parasitics -placement

# The west tree is shorter than the east one by its whole span, so its entry buffer takes
# one chain of delay buffers ahead of the group balance.
if {[info exists clock_west_limit]} {
  delay_entry clk_entry_west clk_entry_east {estimate_parasitics -placement}
}
if {[info exists top_clock_offset]} {
  balance_top_clock $top_clock_offset {estimate_parasitics -placement}
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
  estimate_parasitics -placement
}

# The port budgets count from the register nearest the mean arrival, which the delays
# move, so the constraints are read again before repair.
if {[info exists balance_gated_levels]} {
  balance_clock_groups {estimate_parasitics -placement}
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
  estimate_parasitics -placement
}

repair_design
repair_setup -setup_margin 15 -repair_tns 100

# Once globally routed, the tile's gated groups spread by up to 140 ps around the balance
# that placement parasitics gave, so they are balanced again on global route parasitics,
# with the route stage's layers and derating, and hold is left to the route stage, which
# repairs it on the same parasitics. The new delay buffers are routed incrementally,
# because a second global route in one session starts from the first one's usage and put
# the gated groups 20 to 40 ps later. At the top the partitions' clock pins carry an
# insertion delay that the groups do not count, and balancing its registers alone on
# global route parasitics put them 500 ps after the tiles' outputs, so the top keeps the
# placement balance.
set route_balance [expr {[info exists balance_gated_levels] && ![info exists partitions]}]
if {!$route_balance} {
  repair_hold 40
}
detailed_placement
if {$route_balance} {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  global_route -start_incremental
  balance_clock_groups {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  detailed_placement
  global_route -end_incremental
}

check_placement -verbose
estimate_parasitics -placement
write_db $out/cts.odb

write_reports cts
write_metrics cts
