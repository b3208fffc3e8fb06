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

# The last misses are repaired on the routed database. New buffers go in beside their
# loads, the nets whose pins changed lose their wires, and the router joins them again.
set before [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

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
if {$::env(ECO_HOLD_REPAIR)} {
  repair_hold 10
}

# Only new and resized cells move, so that few wires need routing again.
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

set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $places $name] || [dict get $places $name] ne $place} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
}
set changed {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched $name] || ![dict exists $before $name] ||
      [dict get $before $name] != [llength [$net getITerms]]} {
    lappend changed $net
  }
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route again: [llength $changed]"
global_route -end_incremental

# The router can stop on a scan pin of an untouched cell that it finds no access point
# for (DRT-1231). The nets of the pins that it names lose their wires too, and it runs
# again, at most three times.
proc eco_route {} {
  global out top_routing_layer
  set block [ord::get_db_block]
  set cleared {}
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      puts "eco route: done in round $round, [llength $cleared] more nets cleared"
      return
    }
    if {$message ne "DRT-1231" || $round == 3} {
      error "eco route: round $round stopped with $message"
    }
    set found 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco route: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getName] in $cleared} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
      incr found
      puts "eco route: round $round, wires of [$net getName] cleared for $pin"
    }
    if {!$found} {
      error "eco route: round $round stopped with DRT-1231 on no new pin"
    }
  }
}

if {[llength $changed]} {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  eco_route
}
write_db $out/eco.odb
