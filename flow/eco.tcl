source flow/load.tcl
source flow/corners.tcl
read_db $out/route.odb
source flow/net_names.tcl
read_corners
read_constraints
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable

# timing on the parasitics extracted from the routed database
foreach corner {slow fast} {
  read_spef -corner $corner $out/route.spef
}
write_reports eco_before
write_metrics eco_before

# a second run, after repairs that could not be routed, keeps the routed database as it is
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  write_db $out/eco.odb
  exit
}

# The last misses are repaired on the routed database, and every net is then routed
# again from its guides, new and resized cells joined by incremental global routing.
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# far registers on a clock leaf
# The tree builder's clusters left two lane registers at the west edge on a leaf net whose
# buffer stands 80 um away, and their clock slew broke the limit. Registers over 50 um
# from their leaf buffer are moved to a buffer of their own at their centre.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set far {}
  set count 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    incr count
    lassign [$term getAvgXY] found x y
    if {[string match SDF* [[[$term getInst] getMaster] getName]] &&
        abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu 50.0]} {
      lappend far [list $term $x $y]
    }
  }
  if {![llength $far] || [llength $far] == $count} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far]))}]
  set name clkleaf_[incr leaf_splits]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  foreach entry $far {
    set term [lindex $entry 0]
    $term disconnect
    $term connect $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "clock leaves split: $leaf_splits"

# clock groups on extracted parasitics
# Delay chains balanced on global route parasitics came out up to 70 ps early once routed,
# because the estimate gives each short net of a chain about a routing cell of wire. The
# tile's groups are balanced again here, and the new chain nets count no wire.
if {[info exists balance_gated_levels] && ![info exists partitions]} {
  source flow/clock_groups.tcl
  balance_clock_groups {}
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}

# top clock groups against the partitions' registers
# A partition's registers see its clock pin's arrival plus its own insertion, which its
# timing view gives as the mean of its clock tree path arcs. Every group of the top's
# registers on clk, and every partition, is delayed by whole buffers to the latest of them.
if {[info exists balance_gated_levels] && [info exists partitions]} {
  source flow/clock_groups.tcl
  set ::clock_delays 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkdelay_([0-9]+)$} [$inst getName] -> index]} {
      set ::clock_delays [expr {max($::clock_delays, $index)}]
    }
  }
  set insertion [dict create]
  foreach partition $partitions {
    set text [read [set file [open build/$partition/abstract/${partition}_fast.lib]]]
    close $file
    set values {}
    foreach kind {min max} {
      set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}
      if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
        error "no $kind clock tree path in the fast view of $partition"
      }
      lappend values $value
    }
    dict set insertion $partition [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
  }

  set step_delay 15e-12
  for {set pass 0} {$pass < 3} {incr pass} {
    set groups [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
      set term [sta::sta_to_db_pin $pin]
      if {![dict exists $corners fast] || $term eq "NULL" || $term eq ""} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[$master getName] in $partitions} {
        dict lappend groups [list partition [[$term getInst] getName] [[$term getMTerm] getName]] \
          [expr {[dict get $corners fast] + [dict get $insertion [$master getName]]}]
        continue
      }
      set point [delay_point $term]
      if {$point ne ""} {
        dict lappend groups [list register [$point getName]] [dict get $corners fast]
      }
    }
    set means [dict map {key values} $groups {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    if {$pass > 0} {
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
    }
    if {$pass == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts [format "top clock groups pass %d: %d groups from %.1f to %.1f ps, %.1f ps a buffer" $pass \
      [dict size $means] [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}] [expr {$step_delay * 1e12}]]
    set added [dict create]
    dict for {key mean} $means {
      set count [expr {round(($target - $mean) / $step_delay)}]
      if {$count < 1} {
        continue
      }
      lassign $key kind name pin
      if {$kind eq "partition"} {
        delay_clock_pin [[$block findInst $name] findITerm $pin] $count
      } elseif {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
        delay_clock_pin [[$block findInst $name] findITerm CLK] $count
      } else {
        delay_leaf_registers [$block findInst $name] $count
      }
      dict set added $key $count
    }
    if {![dict size $added]} {
      break
    }
    set before $means
  }
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}

# scan outputs
# The stitch joined each chain's last flop straight to its scan_out port.
set buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver ""
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set index [regexp -inline {[0-9]+} [$bterm getName]]
  set net_name [string map {\[ \\[ \] \\]} [[$bterm getNet] getName]]
  insert_buffer -buffer_cell $buffer -net [get_nets $net_name] \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_driver_$index
}

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# Where the level names delay cells for hold, they take the first pass and plain buffers
# the rest, because the repair keeps one cell and stops where that cell's delay would
# break setup.
if {$::env(ECO_HOLD_REPAIR)} {
  set hold_buffer_percent [expr {[info exists eco_hold_buffer_percent] ? $eco_hold_buffer_percent : 10}]
  if {[info exists eco_hold_cells]} {
    unset_dont_use [get_lib_cells $eco_hold_cells]
    repair_hold $hold_buffer_percent
    set_dont_use [get_lib_cells $eco_hold_cells]
  }
  repair_hold $hold_buffer_percent
}

# Only new and resized cells move, so that the other nets keep their guides.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
      [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set edits 0
set present [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $places $name] ||
      [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    incr edits
  }
}
foreach name [dict keys $places] {
  if {![dict exists $present $name]} {
    incr edits
  }
}
puts "cells added, removed, moved or resized: $edits"
global_route -end_incremental

# Wires kept from the routed database made the router stop on pins of untouched cells
# that it then found no access point for (DRT-1231), so every signal and clock net loses
# its wires and is routed again from its guides.
if {$edits} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
write_db $out/eco.odb
