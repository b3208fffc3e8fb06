# slow and fast corners, each with the macros' typical views and the partitions' own views
proc read_corners {} {
  global level_vts lib_dir macro_masters
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [kit_libs $kit_corner [layout_vts]] {
      read_liberty -corner $corner $lib
    }
    if {"RVT" ni $level_vts} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*.lib.gz]
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    foreach lib [partition_libs $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
  bar_repair_vts
}

proc read_constraints {} {
  global level platform_dir dont_use_cells
  read_sdc constraints/$level.func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use [get_lib_cells $dont_use_cells]
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# The shift paths from SI are timed at the functional period for hold repair, so
# scan_en is left free and its own paths, which exist only while shifting, are cut.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc corner_slack {corner side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $corner -group_path_count 1 -format slack_only -digits 3
  set text [sta::redirect_string_end]
  set worst ""
  foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc write_metrics {stage} {
  global out
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set metrics [open $out/$stage.metrics w]
  puts $metrics "stage $stage"
  foreach corner {slow fast} {
    puts $metrics "setup_${corner}_ps [corner_slack $corner max]"
    puts $metrics "hold_${corner}_ps [corner_slack $corner min]"
  }
  puts $metrics [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $metrics "cells $cells"
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $metrics
  puts [exec cat $out/$stage.metrics]
}

proc write_reports {stage} {
  global out
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_drv.rpt
  report_clock_skew -digits 3 > $out/${stage}_skew.rpt
}

# Hold repair that reaches its buffer limit (RSZ-0060) leaves the rest of its misses for
# sign-off to report, and the stage goes on. Where the level names delay cells for hold,
# they take a first pass and plain buffers the rest, because the repair keeps one cell
# and stops where that cell's delay would break setup. Repair keeps 20 ps of setup slack,
# since the top's edge record inputs lost 17 ps of setup to hold cells once routed.
proc repair_hold {buffer_percent} {
  global hold_margin hold_cells
  set margin [expr {[info exists hold_margin] ? $hold_margin : 5}]
  set passes {{}}
  if {[info exists hold_cells]} {
    set passes [list $hold_cells {}]
  }
  foreach cells $passes {
    if {[llength $cells]} {
      unset_dont_use [get_lib_cells $cells]
    }
    if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 20 -max_buffer_percent $buffer_percent} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "hold repair stopped at its limit of $buffer_percent% new buffers"
    }
    if {[llength $cells]} {
      set_dont_use [get_lib_cells $cells]
    }
  }
}
