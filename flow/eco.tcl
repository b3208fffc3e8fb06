source flow/load.tcl
source flow/corners.tcl
# An ECO round reads a routed database and its extraction and writes the next database:
# the first from the route stage, the second from the first round (ECO_INPUT, ECO_OUTPUT).
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $out/$input.odb
source flow/net_names.tcl
read_corners
read_constraints
set ::clock_tree_built 1

# timing on the parasitics extracted from the routed database
# The port budgets' reference register is chosen when the constraints are read, so they
# are read once the parasitics are in place, as sign-off reads them.
foreach corner {slow fast} {
  read_spef -corner $corner $out/$input.spef
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable
write_reports ${output}_before
write_metrics ${output}_before

# a second run, after repairs that could not be routed, keeps the routed database as it is
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  write_db $out/$output.odb
  exit
}

# A later round on a database that meets setup, hold, slew and capacitance at both
# corners on its extraction keeps it as it is.
if {$input ne "route"} {
  set clean 1
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[corner_slack $corner $side] < 0} {
        set clean 0
      }
    }
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    set clean 0
  }
  if {$clean} {
    puts "eco round on $input: no violation, kept as it is"
    write_db $out/$output.odb
    exit
  }
}

# The last misses are repaired on the routed database. New and changed nets are routed
# globally and judged on estimates of their own wire, the other nets keep their extracted
# parasitics and their wires, and only the changed nets are routed in detail again.
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# The incremental global route takes the layers and derating of the global route stage,
# with which the route stage's guides were made.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35

# A level that routes every net again once a round has changed a cell (ECO_FULL_ROUTE)
# drops its wires and guides here and is routed globally afresh, as in the global route
# stage. The scheduler's second round, reading the guides that its first round had left,
# stopped in the incremental global route with GRT-0265 (a segment of reset_tree_1_1_net
# that was not a horizontal or vertical line or a via).
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]

# Vt swaps first
# A swap to the level's repair flavour keeps the cell's footprint and pins, so every wire
# and the extraction stay valid. A level that routes every net again after any other
# change tries the swaps alone first, and keeps its wires where they clear every miss: each
# full route of the scheduler took about 90 minutes and lost 15 to 30 ps of the setup that
# its repairs had made on their estimates.
proc vt_base {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
if {$full_route && [info exists repair_vts] &&
    [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0 &&
    [corner_slack slow max] < 0} {
  # repair_design, with nothing to repair here, readies the swap move
  repair_design
  repair_setup -sequence vt_swap -setup_margin [expr {[info exists eco_vt_margin] ? $eco_vt_margin : 2}] \
    -repair_tns 100
  set swaps 0
  set others 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr others
      continue
    }
    lassign [dict get $places $name] x y master
    set now [[$inst getMaster] getName]
    if {$now eq $master} {
      continue
    }
    if {[vt_base $now] eq [vt_base $master] && [list {*}[$inst getLocation]] eq [list $x $y]} {
      incr swaps
    } else {
      incr others
    }
  }
  set clean [expr {$others == 0 &&
    [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0}]
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst [corner_slack $corner $side]
      puts "after $swaps Vt swaps: $corner $side [format %.2f $worst] ps"
      if {$worst < 0} {
        set clean 0
      }
    }
  }
  if {$clean} {
    puts "cells added, removed, moved or resized: 0 ($swaps Vt swaps)"
    puts "eco round on $input: $swaps Vt swaps and no other change, wires kept as it is"
    write_db $out/$output.odb
    exit
  }
  puts "Vt swaps: $swaps, other changes $others; the round goes on to its repairs and full route"
}

if {$full_route} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    $net clearGuides
  }
  puts "wires and guides of all $cleared routed nets cleared for a full route"
  global_route -congestion_iterations 100 -congestion_report_file $out/${output}_congestion.rpt -verbose
}
global_route -start_incremental

proc cell_changed {inst} {
  global places
  set name [$inst getName]
  return [expr {![dict exists $places $name] ||
    [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
}

# nets that gained, lost or moved a pin in the ECO
proc touched_nets {} {
  global pins_before
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![cell_changed $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] ||
        [dict get $pins_before $name] != [llength [$net getITerms]])} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Nets of the cells beside a new or changed cell in its row, whose pins' access the new
# cell can block: the router stopped on the scan input of two such registers (DRT-1231).
proc neighbour_nets {distance} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $distance]
  set bucket [ord::microns_to_dbu 5.0]
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend grid [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![cell_changed $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket} {incr j} {
        if {![dict exists $grid [list $i $j]]} {
          continue
        }
        foreach other [dict get $grid [list $i $j]] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} {
            continue
          }
          foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# Only new and resized cells move, so that the other nets keep their wires and guides.
proc place_new_cells {} {
  global places
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Parasitics after edits: the changed nets are routed globally and estimated on that
# route, and put in place of their extracted parasitics in one SPEF a corner, because
# OpenSTA drops a corner's parasitics when it reads another SPEF for it.
proc eco_parasitics {} {
  global out level input
  place_new_cells
  global_route -end_incremental
  set touched [touched_nets]
  set stream [open $out/eco_touched.txt w]
  puts $stream [join $touched \n]
  close $stream
  # A changed net that the incremental route left alone has no global route, so it takes
  # the placement estimate. The repairs' own estimates come from placement too.
  estimate_parasitics -global_routing -spef_file $out/eco_estimate.spef
  estimate_parasitics -placement -spef_file $out/eco_placement.spef
  foreach corner {slow fast} {
    exec python3 flow/merge_spef.py $out/$input.spef $out/eco_touched.txt $out/eco_$corner.spef \
      $out/eco_estimate_$corner.spef $out/eco_placement_$corner.spef >@ stdout
    read_spef -corner $corner $out/eco_$corner.spef
  }
  puts "eco parasitics: [llength $touched] nets estimated"

  # the port budgets' reference register is chosen on the parasitics in place
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
  global_route -start_incremental
}

# a cell name that no earlier round has used
proc new_cell_name {prefix} {
  if {![info exists ::cell_names($prefix)]} {
    set ::cell_names($prefix) 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> index]} {
        set ::cell_names($prefix) [expr {max($::cell_names($prefix), $index)}]
      }
    }
  }
  return ${prefix}_[incr ::cell_names($prefix)]
}

# far registers on a clock leaf
# The tree builder's clusters left two lane registers at the west edge on a leaf net whose
# buffer stands 80 um away, and their clock slew broke the limit. Registers over 50 um
# from their leaf buffer are moved to a buffer of their own at their centre, also where
# every load of the leaf is that far (the tile's east port registers, 87 um from their
# buffer and 84 ps of clock slew at TT). Moving that buffer itself to them instead put the
# long wire on its parent net and clocked those port registers 97 ps after the tile's mean
# at SS, against a limit of 58.8.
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
  if {![llength $far]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far]))}]
  set name [new_cell_name clkleaf]
  incr leaf_splits
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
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
# tile's groups are balanced again here, each new chain judged on its own route.
# Only the first round balances. In the tile's second round the latest group stood 35 ps
# later at SS than the first round's target, every other group took delay cells to follow
# it (340 cells), and that round's route ended with 351 violations.
if {[info exists balance_gated_levels] && ![info exists partitions] && $input eq "route"} {
  source flow/clock_groups.tcl
  balance_clock_groups eco_parasitics
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}

# The top's groups are balanced against its partitions' views again on its own extraction.
if {[info exists top_clock_offset]} {
  source flow/clock_groups.tcl
  source flow/top_clock.tcl
  rebuild_top_clock_groups
  balance_top_clock $top_clock_offset eco_parasitics
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}

# Endpoints that repair_timing leaves short of the hold margin (RSZ-0064: at the tile's
# global route it left scan inputs 27 ps short, where a chain crosses from one gated group
# to another clocked 53 ps later) get the platform's delay cells in front of their own pin,
# as many as their deficit needs at FF, where their setup keeps 20 ps beyond the cells'
# delay at SS. The delays are the cells' at light load and fast input slew.
proc mend_hold {margin} {
  set masters {
    HB4xp67_ASAP7_75t_L 28.0 50.0
    HB2xp67_ASAP7_75t_L 15.0 27.0
    HB1xp67_ASAP7_75t_L 10.0 17.0
  }
  if {![info exists ::hold_mends]} {
    set ::hold_mends 0
  }
  # The path ends are read in full first: a setup query or an inserted cell makes them stale.
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [$end pin] [expr {[$end slack] * 1e12}]]
  }
  set short {}
  foreach entry $ends {
    lassign $entry pin slack
    if {$margin - $slack > 0 && ![$pin is_top_level_port]} {
      lappend short [list $pin $slack [get_property $pin slack_max]]
    }
  }
  set mended 0
  set skipped 0
  foreach entry $short {
    lassign $entry pin slack setup
    set deficit [expr {$margin - $slack}]
    set chosen {}
    set fast 0.0
    set slow 0.0
    while {$fast < $deficit && [llength $chosen] < 4} {
      foreach {master ff ss} $masters {
        if {$deficit - $fast >= $ff || $master eq [lindex $masters end-2]} {
          break
        }
      }
      lappend chosen $master
      set fast [expr {$fast + $ff}]
      set slow [expr {$slow + $ss}]
    }
    if {$setup eq "" || $setup - $slow < 20.0} {
      puts "hold mend: [get_full_name $pin] left at [format %.1f $slack] ps, setup [format %.1f $setup] ps"
      incr skipped
      continue
    }
    foreach master $chosen {
      set name hold_mend_[incr ::hold_mends]
      insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name -net_name ${name}_net
    }
    incr mended
  }
  puts "hold mend: [llength $short] register pins under [format %.1f $margin] ps, $mended mended, $skipped left for setup"
  return $mended
}

# repairs, judged again once their own nets have a route
# The repair estimates the wire of each net that it changes, so slew is repaired with a
# fifth in hand: the routed tile had 26 pins over the limit that the estimate put under it.
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
# A level may set eco_setup_margin: what a full route of its repairs takes from the
# estimate on which they are judged.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]

# A round that keeps its wires keeps its buffers too. Removing a buffer joins two nets, and
# the incremental global route left the joined net on the old route, which misses the moved
# load: the top's first round stopped in repair_setup with GRT-0703 after it took out
# hold3009 on the edge_valid path. Those buffers are mostly hold cells, which setup repair
# should keep in any case.
set setup_options [list -setup_margin $setup_margin -repair_tns 100]
if {!$full_route} {
  lappend setup_options -skip_buffer_removal
}
eco_parasitics
repair_design -slew_margin 20 -cap_margin 20
eco_parasitics
repair_setup {*}$setup_options
if {$::env(ECO_HOLD_REPAIR)} {
  repair_hold [expr {[info exists eco_hold_buffer_percent] ? $eco_hold_buffer_percent : 10}]
  eco_parasitics
  repair_setup {*}$setup_options
  repair_hold [expr {[info exists eco_hold_buffer_percent] ? $eco_hold_buffer_percent : 10}]
  for {set round 0} {$round < 2} {incr round} {
    eco_parasitics
    if {![mend_hold [expr {[info exists hold_margin] ? $hold_margin : 5}]]} {
      break
    }
  }
  # Hold cells stand by their loads, so a long net now runs to them: the tile's first ECO
  # left 24 pins over the slew limit at SS, the worst at a hold buffer's input (489 ps).
  eco_parasitics
  repair_design -slew_margin 20 -cap_margin 20
}

# a level's own repairs
if {[file exists flow/${level}_eco.tcl]} {
  eco_parasitics
  source flow/${level}_eco.tcl
}
place_new_cells
check_placement -verbose

set touched [lsort -unique [concat [touched_nets] [neighbour_nets 0.5]]]
set edits 0
foreach inst [$block getInsts] {
  incr edits [cell_changed $inst]
}
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    incr edits
  }
}
puts "cells added, removed, moved or resized: $edits"
puts "nets to route again: [llength $touched]"
global_route -end_incremental

# Only the changed nets lose their wires. The router can stop on a pin that it finds no
# access point for (DRT-1231) among the wires that stay: the scheduler's first ECO of this
# pass stopped on the D pin of g_bank[0].u_engine.slot_tag[37], none of whose nets had
# changed and beside which no cell had moved. The round then names that pin's cell in
# OUTPUT_blocked.txt and stops, and make runs the same round again in a new session, which
# also clears the wires of the nets of every cell within 1 um of each named cell. A retry
# in the same session routed every net again (its first pass reported as many violations
# as a route from the guides) and took as long as the route stage.
proc clear_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the cell of the pin that the last DRT-1231 in the router's messages names (the log file
# is not yet written out when the router stops, so the messages are taken as they go)
proc stopped_cell {text} {
  set found [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $found]} {
    return ""
  }
  set pin [lindex $found end]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  return [[ord::get_db_block] findInst $name]
}

proc nets_around {inst distance} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $distance]
  set box [$inst getBBox]
  set names {}
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < [$box xMin] - $reach || [$b xMin] > [$box xMax] + $reach ||
        [$b yMax] < [$box yMin] - $reach || [$b yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

if {$full_route && !$edits} {
  puts "eco round on $input: no cell changed, its routed database kept as it is"
  file copy -force $out/$input.odb $out/$output.odb
  exit
}
if {$edits} {
  clear_wires $touched
  set blocked_file $out/${output}_blocked.txt
  if {[file exists $blocked_file]} {
    set stream [open $blocked_file]
    set blocked [split [string trim [read $stream]] \n]
    close $stream
    foreach name $blocked {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "blocked cell $name not found"
      }
      set around [nets_around $inst 1.0]
      puts "wires of [llength $around] nets around $name cleared"
      clear_wires $around
    }
  }
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  utl::teeStringBegin
  set stopped [catch {detailed_route -output_drc $out/${output}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {$stopped} {
    set inst [stopped_cell $messages]
    if {$inst eq "" || $inst eq "NULL"} {
      error "incremental detailed route stopped: $message"
    }
    set stream [open $blocked_file a]
    puts $stream [$inst getName]
    close $stream
    puts "eco route stopped at [$inst getName]"
    exit 1
  }

  # A route that ends with violations fails the round, which make then runs again without
  # its repairs.
  set stream [open $out/${output}_drc.rpt]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
  puts "eco route violations: $violations"
  if {$violations} {
    puts "eco route left $violations violations"
    exit 1
  }
}
write_db $out/$output.odb
