source flow/load.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set name ${level}_$corner
set report_dir [expr {[info exists ::env(DEGRADATION_OUT)] ? $::env(DEGRADATION_OUT) : "build/checks/degradation"}]
file mkdir $report_dir

proc fail {message} {
  puts "DEGRADATION FAIL $::name: $message"
  exit 1
}

if {![dict exists {SS slow FF fast} $corner]} {
  fail "CORNER must be SS or FF, the corners that the route stage times"
}
set scene [dict get {SS slow FF fast} $corner]
foreach file {grt.odb grt.metrics route.odb route.spef} {
  if {![file exists $out/$file]} {
    fail "missing $out/$file"
  }
}
if {[file mtime $out/route.spef] < [file mtime $out/route.odb]} {
  fail "$out/route.spef is older than $out/route.odb"
}
read_db $out/grt.odb

# same netlist before and after detailed routing
proc connections {block} {
  set lines {}
  foreach inst [$block getInsts] {
    set line [list [$inst getName] [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        lappend line [[$term getMTerm] getName] [$net getName]
      }
    }
    lappend lines $line
  }
  foreach bterm [$block getBTerms] {
    lappend lines [list [$bterm getName] port [[$bterm getNet] getName]]
  }
  return [lsort $lines]
}

set routed [odb::dbDatabase_create]
odb::read_db $routed $out/route.odb
set global_netlist [connections [ord::get_db_block]]
set routed_netlist [connections [[$routed getChip] getBlock]]
odb::dbDatabase_destroy $routed
if {$global_netlist ne $routed_netlist} {
  set global_lines [dict create {*}[concat {*}[lmap line $global_netlist {list $line 1}]]]
  set routed_lines [dict create {*}[concat {*}[lmap line $routed_netlist {list $line 1}]]]
  set only_global [lmap line $global_netlist {expr {[dict exists $routed_lines $line] ? [continue] : [lindex $line 0]}}]
  set only_routed [lmap line $routed_netlist {expr {[dict exists $global_lines $line] ? [continue] : [lindex $line 0]}}]
  fail "route.odb differs from grt.odb in [llength $only_global] and [llength $only_routed] instances or ports\
    (first [lrange $only_global 0 2] against [lrange $only_routed 0 2])"
}
set instances [llength [[ord::get_db_block] getInsts]]
puts "DEGRADATION $name netlist: route.odb holds the netlist of grt.odb ($instances instances, [llength [[ord::get_db_block] getBTerms]] ports)"
unset global_netlist routed_netlist

read_corners
read_constraints
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable

# worst slack of each endpoint at the corner, in ps
proc endpoint_slacks {side} {
  set slacks [dict create]
  set ends [find_timing_paths -path_delay $side -scenes $::scene -group_path_count [sta::endpoint_count] \
    -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  if {[dict size $slacks] == 0} {
    fail "no timed endpoint for [dict get {min hold max setup} $side]"
  }
  return $slacks
}

# A tie cell or a driver whose net has no load never switches a timed path.
proc load_count {driver} {
  set pin [sta::find_pin $driver]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "annotation report names $driver, which is not a pin"
  }
  if {![$pin is_top_level_port] && [string match TIE* [get_name [[$pin instance] cell]]]} {
    return 0
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [[$pin term] net]
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# extracted parasitics, read first so that no estimate is left on a net that the SPEF misses
# The extraction session renamed the nets that carry a buffer's name, so the same names are used here.
source flow/net_names.tcl
foreach spef_corner {slow fast} {
  read_spef -corner $spef_corner $out/route.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
set loaded {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)\s*$} $line -> driver]} {
    continue
  }
  if {$section eq "partial" || [load_count $driver] > 0} {
    lappend loaded $driver
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics in $out/route.spef (first [lrange $loaded 0 2])"
}
puts "DEGRADATION $name spef: $unannotated drivers without parasitics, all ties or without loads"
set extracted_hold [endpoint_slacks min]
set extracted_setup [endpoint_slacks max]

# The stage kept its global route in grt.odb, and the estimate from it must give the stage's own figures.
if {![grt::have_routes]} {
  fail "$out/grt.odb holds no global route"
}
estimate_parasitics -global_routing
set stream [open $out/grt.metrics]
set stage_figures [dict create {*}[read $stream]]
close $stream
foreach {side key} [list max setup_${scene}_ps min hold_${scene}_ps] {
  set figure [corner_slack $scene $side]
  if {$figure ne [dict get $stage_figures $key]} {
    fail "the estimate from the stored route gives $key $figure, the stage gave [dict get $stage_figures $key]"
  }
}
set stored_hold [endpoint_slacks min]
set stored_setup [endpoint_slacks max]

# a new global route with the stage's settings
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set new_hold [endpoint_slacks min]
set new_setup [endpoint_slacks max]

# extracted minus estimated slack
proc distribution {estimated extracted pins} {
  set changes {}
  foreach pin $pins {
    if {![dict exists $extracted $pin]} {
      fail "$pin is timed on the estimate but not on the extraction"
    }
    lappend changes [expr {[dict get $extracted $pin] - [dict get $estimated $pin]}]
  }
  set count [llength $changes]
  if {$count == 0} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $changes]
  set mean [expr {[tcl::mathop::+ {*}$changes] / $count}]
  set fifth [lindex $sorted [expr {int(ceil(0.05 * $count)) - 1}]]
  set first [lindex $sorted [expr {int(ceil(0.01 * $count)) - 1}]]
  return [list $count {*}[lmap value [list $mean $fifth $first [lindex $sorted 0]] {format %.1f $value}]]
}

proc near_hold {slacks} {
  return [dict keys [dict filter $slacks script {pin slack} {expr {$slack < 50.0}}]]
}

proc worst_setup {slacks} {
  set ranked [lsort -real -stride 2 -index 1 $slacks]
  return [dict keys [lrange $ranked 0 1999]]
}

set report [open $report_dir/$name.txt w]
puts $report "slack on route.spef minus slack on the global route estimate, $level at $corner, in ps"
puts $report "hold: endpoints under 50 ps on the estimate, setup: the 1,000 worst endpoints on the estimate"
puts $report ""
puts $report [format "%-14s %-6s %6s %7s %7s %7s %7s" estimate check count mean p5 p1 worst]
foreach {estimate hold setup} [list stored $stored_hold $stored_setup new $new_hold $new_setup] {
  set label [dict get {stored "stage route" new "new route"} $estimate]
  foreach {check row} [list hold [distribution $hold $extracted_hold [near_hold $hold]] \
                         setup [distribution $setup $extracted_setup [worst_setup $setup]]] {
    puts $report [format "%-14s %-6s %6s %7s %7s %7s %7s" $label $check {*}$row]
    puts "DEGRADATION $name $estimate $check count [lindex $row 0] mean [lindex $row 1] p5 [lindex $row 2]\
      p1 [lindex $row 3] worst [lindex $row 4]"
  }
}
puts $report ""
puts $report "worst slack, stage route estimate, new route estimate, extraction"
foreach check {setup hold} {
  puts $report [format "%-6s %9.1f %9.1f %9.1f" $check {*}[lmap slacks [list [set stored_$check] [set new_$check] \
    [set extracted_$check]] {tcl::mathfunc::min {*}[dict values $slacks]}]]
}
close $report

# every endpoint, for a closer look
set listing [open $report_dir/${name}_endpoints.txt w]
puts $listing "check endpoint stage_route new_route extracted"
foreach {check stored new extracted} [list hold $stored_hold $new_hold $extracted_hold \
                                        setup $stored_setup $new_setup $extracted_setup] {
  dict for {pin slack} $stored {
    set others [lmap slacks [list $new $extracted] {expr {[dict exists $slacks $pin] ? [format %.1f [dict get $slacks $pin]] : "-"}}]
    puts $listing [join [list $check $pin [format %.1f $slack] {*}$others]]
  }
}
close $listing
puts "DEGRADATION DONE $name, see $report_dir/$name.txt"
