set level $::env(LEVEL)
set step $::env(CHECK_STEP)
set mode $::env(MODE)
set views $::env(HANDOFF_VIEWS)
set handoff $views/$level
set work $views/check
file mkdir $work
source flow/kit.tcl
source flow/$level.tcl
set failures 0

# The views are written from the database, parasitics and constraints that the reference
# reads, so their slacks agree to the rounding of write_sdc. A bound of 1 ps still shows a
# wrong reference register or a net without parasitics.
set tolerance_ps 1.0

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::level $text"
  if {!$passed} {
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL $::level $text"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing $path"
  }
  return $path
}

proc read_lines {path} {
  set stream [open [need $path]]
  set text [read $stream]
  close $stream
  return [split [string trimright $text \n] \n]
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

# worst slack of a corner over every path group, in ps
proc worst_slack {corner side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stop "$::mode: no timed path at the $corner corner"
  }
  return $worst
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "report_parasitic_annotation gave no counts: $text"
  }
  return [list $whole $partial]
}

# limits of the specification
set limits [join [read_lines signoff/$level.limits.toml] \n]
if {![regexp {top_layer = "(M[0-9])"} $limits -> top_layer]
    || ![regexp {top_supply_layer = "(M[0-9])"} $limits -> supply_layer]} {
  stop "signoff/$level.limits.toml gives no top_layer or top_supply_layer"
}

# database timing
# The flow's database, parasitics and constraints, read in the order of the sign-off.
if {$step eq "reference"} {
  source flow/load.tcl
  source flow/corners.tcl
  read_db [need build/$level/final.odb]
  read_corners
  foreach corner {slow fast} {
    read_spef -corner $corner [need build/$level/final.spef]
  }
  set ::clock_tree_built 1
  read_sdc [need constraints/$level.$mode.sdc]
  set stream [open $work/$level.$mode.reference w]
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [worst_slack $corner $side]
      puts $stream [format "%s %s %.4f" $corner $side $slack]
      lappend figures [format "%s %s %.3f ps" $corner $side $slack]
    }
  }
  puts $stream "unannotated [unannotated_drivers]"
  close $stream
  verdict 1 "$mode: build/$level/final.odb timed, [join $figures {, }]"
  finish
}

# clock tree arcs of a timing model
# A model's min and max clock tree arcs must give the insertion of every register of the
# level, a partition's own included, under the model's conditions: one corner, the
# constraints without driving cells and no derates.
if {$step eq "clock"} {
  source flow/load.tcl
  set corner $::env(CORNER)
  set view [dict get {SS slow TT typical FF fast} $corner]
  set model [need $handoff/${level}_$view.lib]
  read_db [need build/$level/final.odb]
  read_timing $corner
  set text [join [read_lines constraints/$level.func.sdc] \n]
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set sdc $work/$level.clock.$view.sdc
  set stream [open $sdc w]
  puts $stream $text
  close $stream
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach kind {cell net} {
    set_timing_derate -early -${kind}_delay 1.0
    set_timing_derate -late -${kind}_delay 1.0
  }
  read_spef [need build/$level/final.spef]
  set_propagated_clock [all_clocks]

  # arcs of the model, by pin, arc and edge
  set arcs {}
  set pin ""
  set tree ""
  foreach line [read_lines $model] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set tree ""
    }
    regexp {timing_type : (min|max)_clock_tree_path;} $line -> tree
    if {[regexp {^\s*timing\(\)} $line]} {
      set tree ""
    }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set arc_edge $edge
    }
    if {$tree ne "" && [info exists arc_edge] && [regexp {^\s*values\("([^"]*)"\);$} $line -> value]} {
      dict set arcs $pin $tree $arc_edge $value
      unset arc_edge
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set latency {}
    foreach line [split $report \n] {
      regexp {^(rise|fall) -> } $line -> edge
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        dict set latency $edge min $early
        dict set latency $edge max $late
      }
    }
    if {[dict size $latency] != 2} {
      stop "$view: no clock latency of $name in the report: $report"
    }
    foreach source [get_property $clock sources] {
      set pin [get_full_name $source]
      if {![dict exists $arcs $pin]} {
        verdict 0 "$view: $model has no clock tree arc on $pin"
        continue
      }
      foreach edge {rise fall} {
        set found {}
        set passed 1
        foreach tree {min max} {
          if {![dict exists $arcs $pin $tree $edge]} {
            set passed 0
            lappend found "no $tree arc"
            continue
          }
          set value [dict get $arcs $pin $tree $edge]
          set expected [dict get $latency $edge $tree]
          if {abs($value - $expected) > $tolerance_ps} {
            set passed 0
          }
          lappend found [format "%s %.3f ps, database %.3f ps" $tree $value $expected]
        }
        verdict $passed "$view: clock tree arcs of $pin $edge: [join $found {, }] (tolerance $tolerance_ps ps)"
      }
    }
  }
  finish
}

# netlist, parasitics and constraints in sta
if {$step eq "timing"} {
  define_corners slow fast
  foreach {corner kit_corner view} {slow SS slow fast FF fast} {
    foreach lib [kit_libs $kit_corner [layout_vts]] {
      read_liberty -corner $corner $lib
    }
    if {"RVT" ni $level_vts} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*.lib.gz]
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    if {[info exists partitions]} {
      foreach partition $partitions {
        read_liberty -corner $corner [need $views/$partition/${partition}_$view.lib]
      }
    }
  }
  read_verilog [need $handoff/$level.v]
  if {[catch {link_design -no_black_boxes $level} message] || !$message} {
    stop "$handoff/$level.v does not link: $message"
  }
  set ports [get_ports *]
  verdict [expr {[llength $ports] > 0}] "$mode: $handoff/$level.v linked, [llength $ports] ports"
  set stream [open $work/$level.ports w]
  foreach port $ports {
    puts $stream "[get_full_name $port] [get_property $port direction]"
  }
  close $stream

  # Every line must be a plain SDC command on named objects, with no Tcl variable.
  set sdc [need $handoff/$level.$mode.sdc]
  set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list all_inputs all_outputs all_clocks}
  set number 0
  set unplain {}
  set continued 0
  foreach line [read_lines $sdc] {
    incr number
    set command_line [expr {$continued || [regexp {^(create_clock|create_generated_clock|current_design|group_path|set_\w+)\s} $line]}]
    set blank [regexp {^\s*(#.*)?$} $line]
    regsub -all {\{[^{}]*\}} $line {} bare
    set commands [regexp -all -inline {\[\s*([^]\s]+)} $bare]
    set foreign [lmap {match name} $commands {expr {$name in $queries ? [continue] : $name}}]
    if {!$blank && (!$command_line || [string first "\$" $bare] >= 0 || [llength $foreign] > 0)} {
      lappend unplain "$number: $line"
    }
    set continued [expr {!$blank && [string index $line end] eq "\\"}]
  }
  verdict [expr {[llength $unplain] == 0}] \
    "$mode: $sdc holds plain SDC only ($number lines)[expr {[llength $unplain] ? ", not at line [lindex $unplain 0]" : ""}]"

  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^(Warning|Error).*$} $messages]
  verdict [expr {[llength $warnings] == 0}] \
    "$mode: $sdc read[expr {[llength $warnings] ? " with [llength $warnings] warnings, first: [lindex $warnings 0]" : " without warnings"}]"

  # The parasitics follow the constraints, because a load set after them is timed wrongly.
  set spef [need $handoff/$level.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # figures of the database timing
  set reference [dict create]
  foreach line [read_lines $work/$level.$mode.reference] {
    if {[regexp {^(slow|fast) (max|min) (-?[0-9]+\.[0-9]+)$} $line -> corner side slack]} {
      dict set reference $corner,$side $slack
    } elseif {[regexp {^unannotated (\d+) (\d+)$} $line -> whole partial]} {
      dict set reference unannotated [list $whole $partial]
    } else {
      stop "$work/$level.$mode.reference: unparsed line '$line'"
    }
  }
  if {[dict size $reference] != 5} {
    stop "$work/$level.$mode.reference holds [dict size $reference] of its 5 figures"
  }

  lassign [unannotated_drivers] whole partial
  lassign [dict get $reference unannotated] database_whole database_partial
  verdict [expr {$whole == $database_whole && $partial == $database_partial}] \
    "$mode: $spef leaves $whole drivers unannotated and $partial partly, the database $database_whole and $database_partial"

  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [worst_slack $corner $side]
      set expected [dict get $reference $corner,$side]
      set check [dict get {max setup min hold} $side]
      set kit_corner [dict get {slow SS fast FF} $corner]
      verdict [expr {abs($slack - $expected) <= $tolerance_ps}] [format \
        "%s: %s at %s %.3f ps, database %.3f ps (tolerance %.1f ps)" $mode $check $kit_corner $slack $expected $tolerance_ps]
    }
  }
  finish
}

# manifest
# Every view is listed once, with its size and checksum, and with a commit of this repository.
proc check_manifest {} {
  global handoff level
  set expected [list $level.gds $level.def $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib \
    $level.v ${level}_physical.v $level.spef $level.func.sdc $level.shift.sdc]
  set lines [read_lines $handoff/manifest.txt]
  set faults {}
  if {![regexp {^file\s+bytes\s+md5\s+commit\s+view$} [lindex $lines 0]]} {
    lappend faults "unparsed header '[lindex $lines 0]'"
  }
  set listed {}
  set commits {}
  foreach line [lrange $lines 1 end] {
    if {[string match "local changes: *" $line]} {
      puts "note $level manifest $line"
      continue
    }
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9a-f]{32})\s+([0-9a-f]{40})\s+\S.*$} $line -> name bytes md5 commit]} {
      lappend faults "unparsed line '$line'"
      continue
    }
    lappend listed $name
    lappend commits $commit
    set path $handoff/$name
    if {![file isfile $path]} {
      lappend faults "$name is missing"
    } elseif {[file size $path] != $bytes} {
      lappend faults "$name has [file size $path] bytes, not $bytes"
    } elseif {[lindex [exec md5sum $path] 0] ne $md5} {
      lappend faults "$name has another checksum"
    }
  }
  foreach commit [lsort -unique $commits] {
    if {[catch {exec git cat-file -e $commit^{commit}}]} {
      lappend faults "commit $commit is not in this repository"
    }
  }
  foreach name $expected {
    set count [llength [lsearch -all -exact $listed $name]]
    if {$count != 1} {
      lappend faults "$name listed $count times"
    }
  }
  verdict [expr {[llength $faults] == 0}] \
    "manifest: [llength $listed] files of commit [join [lmap commit [lsort -unique $commits] {string range $commit 0 11}] {, }][expr {[llength $faults] ? ", [join $faults {, }]" : ", sizes and checksums agree"}]"
}

# bits and directions of the level's cell in one Liberty library
proc liberty_pins {library} {
  set cell [get_lib_cells -quiet $library/$::level]
  if {[llength $cell] != 1} {
    stop "$library holds no cell $::level"
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set pins [get_name $bit] [string map {bidirect inout} [get_property $bit direction]]
    }
  }
  $ports finish
  return $pins
}

# two sets of pins by name and direction
proc compare {first_name first second_name second} {
  set only_first [lmap name [dict keys $first] {expr {[dict exists $second $name] ? [continue] : $name}}]
  set only_second [lmap name [dict keys $second] {expr {[dict exists $first $name] ? [continue] : $name}}]
  set turned [lmap name [dict keys $first] {
    expr {[dict exists $second $name] && [dict get $second $name] ne [dict get $first $name] ? $name : [continue]}
  }]
  set text "pins: [dict size $first] in $first_name, [dict size $second] in $second_name"
  foreach {label names} [list "only in $first_name" $only_first "only in $second_name" $only_second \
                           "direction differs" $turned] {
    if {[llength $names]} {
      append text ", $label: [lrange $names 0 4][expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]"
    }
  }
  verdict [expr {[llength $only_first] + [llength $only_second] + [llength $turned] == 0}] $text
}

proc routing_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# abstract and timing models, placed as one instance
if {$step eq "views"} {
  check_manifest
  read_lef $tech_lef
  foreach lef [kit_lefs [layout_vts]] {
    read_lef $lef
  }
  read_lef [need $handoff/$level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    stop "$handoff/$level.lef holds no macro $level"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  verdict [expr {[$master getType] eq "BLOCK"}] "LEF: $level is a [$master getType] of $width by $height um"

  # pins, supply pins and obstructions against the layer limits
  set top_level [routing_level $top_layer]
  set lef_pins {}
  set supplies {}
  set high_pins {}
  set bare_pins {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] == 0} {
      lappend bare_pins [$mterm getName]
    }
    foreach layer $layers {
      if {[routing_level $layer] > $top_level} {
        lappend high_pins "[$mterm getName] on $layer"
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list [$mterm getSigType] $layers]
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  verdict [expr {[llength $bare_pins] == 0 && [llength $high_pins] == 0}] \
    "LEF: [dict size $lef_pins] signal pins with shapes on $top_layer or below[expr {[llength $bare_pins] ? ", without shapes: [lrange $bare_pins 0 4]" : ""}][expr {[llength $high_pins] ? ", above $top_layer: [lrange $high_pins 0 4]" : ""}]"
  set supply_types [lsort [lmap {name entry} $supplies {lindex $entry 0}]]
  set supply_layers [lsort -unique [concat {*}[lmap {name entry} $supplies {lindex $entry 1}]]]
  verdict [expr {$supply_types eq {GROUND POWER} && $supply_layers eq [list $supply_layer]}] \
    "LEF: supply pins [join [lmap {name entry} $supplies {format "%s (%s)" $name [lindex $entry 0]}] {, }] on [join $supply_layers {, }], limit $supply_layer"
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > 0} {
      lappend blocked [$layer getRoutingLevel]
    }
  }
  set blocked [lsort -integer -unique $blocked]
  set wanted {}
  for {set routing 1} {$routing <= $top_level} {incr routing} {
    lappend wanted $routing
  }
  verdict [expr {$blocked eq $wanted}] \
    "LEF: obstructions on routing levels [join $blocked {, }], wanted M1 to $top_layer and none above"

  # The timing models carry the supply pins as ordinary pins, and the netlist leaves them out.
  set netlist_pins {}
  foreach line [read_lines $work/$level.ports] {
    if {![regexp {^(\S+) (input|output|inout|bidirect)$} $line -> name direction]} {
      stop "$work/$level.ports: unparsed line '$line'"
    }
    dict set netlist_pins $name [string map {bidirect inout} $direction]
  }
  compare $level.lef $lef_pins $level.v $netlist_pins
  foreach view {slow typical fast} {
    read_liberty [need $handoff/${level}_$view.lib]
    set model_pins [dict remove [liberty_pins ${level}_$view] {*}[dict keys $supplies]]
    compare $level.lef $lef_pins ${level}_$view.lib $model_pins
  }

  # test top with one instance, its ports named as the block's
  set buses {}
  foreach name [dict keys $netlist_pins] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set test_top ${level}_test_top
  set stream [open $work/$test_top.v w]
  puts $stream "module $test_top ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set direction [dict get $netlist_pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  $direction $range$base;"
  }
  puts $stream "  $level u_block ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $work/$test_top.v
  link_design $test_top
  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  set open_pins [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL" ? [continue] : [[$iterm getMTerm] getName]}
  }]
  set open_ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0 ? [continue] : [$bterm getName]}
  }]
  verdict [expr {[llength $open_pins] + [llength $open_ports] == 0}] \
    "test top: u_block linked with [llength [$inst getITerms]] pins to [llength [$block getBTerms]] ports[expr {[llength $open_pins] ? ", pins unconnected: [lrange $open_pins 0 4]" : ""}][expr {[llength $open_ports] ? ", ports that reach no pin: [lrange $open_ports 0 4]" : ""}]"

  # the core snaps to whole rows and sites, so it is given a margin of its own
  set margin 10.0
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 4 * $margin}] [expr {$height + 4 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + 3 * $margin}] [expr {$height + 3 * $margin}]]
  place_macro -macro_name u_block -location [list [expr {2 * $margin}] [expr {2 * $margin}]] -orientation R0 -exact
  sta::redirect_string_begin
  set placement_error [catch {check_placement -verbose} message]
  set placement_report [sta::redirect_string_end]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict [expr {!$placement_error && $inside && [$inst isPlaced]}] [format \
    "test top: u_block placed at (%.3f, %.3f) in a core of %.3f by %.3f um%s" \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] \
    [expr {$placement_error ? ", check_placement: $message [string trim $placement_report]" : ""}]]
  finish
}

# DEF in OpenROAD and GDS in KLayout
if {$step eq "layout"} {
  read_lef $tech_lef
  foreach lef [kit_lefs [layout_vts]] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {[info exists partitions]} {
    foreach partition $partitions {
      read_lef [need $views/$partition/$partition.lef]
    }
  }
  read_lef [need $handoff/$level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    stop "$handoff/$level.lef holds no macro $level"
  }
  read_def [need $handoff/$level.def]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_size [list [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  set lef_size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  verdict [expr {[$block getName] eq $level && [$die xMin] == 0 && [$die yMin] == 0 && $die_size eq $lef_size}] \
    "DEF: design [$block getName], die [join $die_size { by }] um, LEF [join $lef_size { by }] um"

  set def_pins [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set missing [lmap name $lef_pins {expr {$name in $def_pins ? [continue] : $name}}]
  set extra [lmap name $def_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  verdict [expr {[llength $missing] + [llength $extra] == 0}] \
    "DEF: [llength $def_pins] pins against [llength $lef_pins] in the LEF[expr {[llength $missing] ? ", not in the DEF: [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not in the LEF: [lrange $extra 0 4]" : ""}]"
  set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
  verdict [expr {[llength [$block getInsts]] > 0 && [llength $unplaced] == 0}] \
    "DEF: [llength [$block getInsts]] instances, [llength $unplaced] of them unplaced"

  set reader {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
}
  set gds [need $handoff/$level.gds]
  if {[catch {exec python3 -c $reader $gds} cells]} {
    stop "KLayout could not read $gds: $cells"
  }
  set cells [split [string trim $cells] \n]
  set expected [format "%s 0.0 0.0 %s %s" $level {*}[lmap size $lef_size {expr {round($size * 1000) / 1000.0}}]]
  verdict [expr {[llength $cells] == 1 && [lindex $cells 0] eq $expected}] \
    "GDS: top cells [join $cells {; }], expected $expected"
  finish
}

stop "unknown check step '$step'"
