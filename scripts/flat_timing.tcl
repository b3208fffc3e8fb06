set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "final"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/checks/flat"}]
set name ${mode}_$corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set levels {ume_tile ume_sched ume_top}
set copies {u_tile0 ume_tile u_tile1 ume_tile u_tile2 ume_tile u_tile3 ume_tile u_sched ume_sched}
set banks {0 1 2 3}
file mkdir $out/netlists

proc fail {message} {
  puts "FLAT FAIL $::name: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# The kit ships two dated copies of some views (SIMPLE RVT FF), and the later date is taken.
proc kit_lib {pattern} {
  set found [lsort -dictionary [glob -nocomplain $::lib_dir/$pattern]]
  if {[llength $found] == 0} {
    fail "no Liberty file for $pattern"
  }
  return [lindex $found end]
}

# cell and macro views of the corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [kit_lib asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty [kit_lib asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty [need $lib_dir/$macro.lib]
}

# netlists of every level
# Tap, filler and decap cells have no pins and no timing view, so they are dropped from a copy.
foreach level $levels {
  if {$views eq "final"} {
    set source [need build/$level/final.v]
  } else {
    set source [need $out/place/$level.v]
  }
  set stream [open $source]
  set text [read $stream]
  close $stream
  regsub -all -line {^\s*\w+\s+\S+\s*\(\s*\);\s*$} $text {} text
  set copy $out/netlists/${name}_$level.v
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_verilog $copy
  puts "FLAT $name netlist $level $source"
}
if {[catch {link_design -no_black_boxes ume_top} message]} {
  fail "link: $message"
}

# parasitics, one file for each level and corner
# The flow's own files come first, since they were extracted from the same layout as final.v.
proc spef_of {level} {
  if {[info exists ::env(FLAT_SPEF_DIR)]} {
    return [need $::env(FLAT_SPEF_DIR)/${level}_$::corner.spef]
  }
  set signoff_corner [dict get {SS slow FF fast} $::corner]
  foreach path [list build/$level/final_$::corner.spef build/$level/final_$signoff_corner.spef build/$level/final.spef \
                  build/signoff/$level/parasitics/$signoff_corner.spef build/signoff/$level/parasitics/$::corner.spef] {
    if {![file exists $path]} {
      continue
    }
    if {[file mtime $path] < [file mtime build/$level/final.v]} {
      fail "$path is older than build/$level/final.v"
    }
    return $path
  }
  fail "no SPEF for $level at $::corner"
}

# Each level's SPEF ends at its own pins, and sta times a net that crosses a partition pin from
# the driver's part alone. The files are therefore joined into one flat SPEF at the partition pins.
proc read_parasitics {} {
  set flat $::out/$::name.spef
  if {![file exists $flat]} {
    set command [list python3 scripts/flat_spef.py --top [spef_of ume_top] --out $flat]
    foreach {instance level} $::copies {
      lappend command --block $instance=[spef_of $level]
    }
    if {[catch {exec {*}$command} message]} {
      file delete $flat
      fail "flat SPEF: $message"
    }
    puts "FLAT $::name $message"
  }
  if {[catch {read_spef $flat} message]} {
    fail "read_spef $flat: $message"
  }
}

set parasitics [expr {$views eq "final" || [info exists ::env(FLAT_SPEF_DIR)]}]
if {$parasitics} {
  file delete $out/$name.spef
  read_parasitics
  foreach {instance level} $copies {
    puts "FLAT $name spef $instance [spef_of $level]"
  }
  puts "FLAT $name spef top [spef_of ume_top]"
}

# constraints of the mode
# The port budgets count from the mean arrival of the built tree, so the flag goes ahead of the SDC.
if {$views eq "final"} {
  set ::clock_tree_built 1
}
read_sdc [need constraints/ume_top.$mode.sdc]
if {$views eq "final"} {
  set_propagated_clock [all_clocks]
}
if {$mode eq "shift"} {
  source scripts/shift_enable.tcl
  puts "FLAT $name scan enable held at [shift_enable_at_registers] scan register pins"
}

# The top's constraints hold no SRAM, so the partitions' doubled derate on the typical-only views is repeated here.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# the SDC's set_load comes after the first read, so the parasitics are read again
if {$parasitics} {
  read_parasitics
  file delete $out/$name.spef
}

# drivers without parasitics
# A tie cell or a driver whose net has no load (an unused SRAM output, say) is left out, because
# it never switches a timed path. Placed partitions share one tie net among several pins.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "annotation report names $name, which is not a pin"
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
    set other [$pins next]
    if {![$other is_hierarchical] && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set stream [open $out/$name.annotation.rpt w]
  puts $stream $annotation
  close $stream
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count, see $out/$name.annotation.rpt"
  }
  set missing 0
  set unloaded 0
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
    if {$section eq "whole" && [load_count $driver] == 0} {
      incr unloaded
    } else {
      incr missing
    }
  }
  puts "FLAT $name annotation: $missing drivers not or partly annotated, $unloaded ties or drivers without loads"
  if {$missing > 0} {
    fail "$missing drivers not annotated, see $out/$name.annotation.rpt"
  }
}

# whole design
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$name.drv.rpt

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slack ""
  set path ""
  foreach end $ends {
    set value [expr {[$end slack] * 1e9}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set start [get_full_name [[[$end path] start_path] pin]]
      set path "$start -> [get_full_name [[$end path] pin]]"
    }
  }
  return [list $slack $path]
}

set results {}
lappend results whole {}

# partition boundaries
# Each boundary pin has its driver on one side and its loads on the other, so one -through names the
# crossing. Two -through on one net match no path in sta.
proc pins {patterns} {
  set found [get_pins -quiet $patterns]
  if {[llength $found] == 0} {
    fail "no pin matches $patterns"
  }
  return $found
}

foreach bank $banks {
  set tile u_tile$bank
  lappend results sched_to_tile$bank [list -through [pins "$tile/fire_* $tile/cfg_*"]]
  lappend results tile${bank}_to_sched [list -through [pins "$tile/staged_*"]]
  lappend results tile${bank}_to_spine [list -through [pins "$tile/lane_out_* $tile/lane_in_ready"]]
  lappend results spine_to_tile$bank [list -through [pins "$tile/lane_in_valid $tile/lane_in_data*"]]
  lappend results reset_to_tile$bank [list -through [pins "$tile/rst_n"]]
}
lappend results top_to_sched [list -through [pins {u_sched/edge_valid u_sched/edge_record* u_sched/tbl_req u_sched/tbl_write u_sched/tbl_addr* u_sched/tbl_wdata*}]]
lappend results sched_to_top [list -through [pins {u_sched/edge_ready u_sched/edge_enable u_sched/step_done u_sched/tbl_ack u_sched/tbl_rdata*}]]
lappend results reset_to_sched [list -through [pins {u_sched/rst_n}]]

set summary [open $out/$name.txt w]
puts $summary [format "%-16s %10s %10s  %s" group setup_ns hold_ns "worst setup path"]
set failed {}
foreach {group selection} $results {
  lassign [worst max {*}$selection] setup setup_path
  lassign [worst min {*}$selection] hold hold_path
  if {$setup eq "" || $hold eq ""} {
    fail "no timed path in group $group"
  }
  set setup [format %.3f $setup]
  set hold [format %.3f $hold]
  puts $summary [format "%-16s %10s %10s  %s" $group $setup $hold $setup_path]
  puts "FLAT $name $group setup $setup hold $hold"
  if {$group ne "whole" && $setup_path ne ""} {
    report_checks -path_delay max {*}$selection -digits 3 -fields {slew cap fanout} > $out/$name.$group.setup.rpt
    report_checks -path_delay min {*}$selection -digits 3 -fields {slew cap fanout} > $out/$name.$group.hold.rpt
  }
  if {$setup < 0 || $hold < 0} {
    lappend failed $group
  }
}
close $summary
source scripts/boundary_clocks.tcl

# slack of every partition crossing, for the partition budgets (scripts/budgets.py)
source scripts/budget_pins.tcl
set crossing_rows {}
foreach {instance level} $copies {
  lappend crossing_rows {*}[budget_rows $instance]
}
budget_write $out/$name.crossings.tsv $crossing_rows
puts "FLAT $name crossings: [llength $crossing_rows] partition pins, $out/$name.crossings.tsv"

if {!$parasitics} {
  fail "placed views without parasitics, so the slack is only an estimate"
}
if {[llength $failed]} {
  fail "negative slack in [join $failed {, }]"
}
puts "FLAT PASS $name"
