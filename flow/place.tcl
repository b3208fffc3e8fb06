source flow/load.tcl
read_db $out/pdn.odb
read_timing SS
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]
# the RVT views are read for the port driver alone
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# every endpoint constrained before the placer uses the paths
check_setup -verbose > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set problems {}
foreach line [split [read $report] \n] {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning: There are*" $item]} {
    continue
  }
  if {![info exists waived_endpoints] || ![string match $waived_endpoints $item]} {
    lappend problems $item
  }
}
close $report
if {[llength $problems]} {
  error "check_setup found [llength $problems] problems, see $out/check_setup.rpt"
}

# registers at the ports of one side, reached through buffers and inverters alone
proc port_registers {patterns} {
  set found {}
  foreach name [ports_matching $patterns] {
    set nets [list [[[ord::get_db_block] findBTerm $name] getNet]]
    set seen 0
    while {[llength $nets] && $seen < 8} {
      set nets [lassign $nets net]
      incr seen
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[string match SDF* $master]} {
          if {[[$term getMTerm] getName] in {D QN}} {
            dict set found [$inst getName] $inst
          }
        } elseif {[regexp {^(BUF|INV)} $master]} {
          foreach other [$inst getITerms] {
            if {$other ne $term && ([$other isInputSignal] || [$other isOutputSignal])} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Registers of the ports on a side named in port_register_sides are held in a strip
# along that side. The placer drew the tile's staged report registers to their logic at
# the west end, 240 um from their pins, and the output then missed its budget.
if {[info exists port_register_sides]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  dict for {side depth} $port_register_sides {
    set reach [expr {round($depth * $units)}]
    set box [dict get [list \
      west [list [$core xMin] [$core yMin] [expr {[$core xMin] + $reach}] [$core yMax]] \
      east [list [expr {[$core xMax] - $reach}] [$core yMin] [$core xMax] [$core yMax]] \
      south [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $reach}]] \
      north [list [$core xMin] [expr {[$core yMax] - $reach}] [$core xMax] [$core yMax]]] $side]
    set region [odb::dbRegion_create $block ${side}_port_registers]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${side}_port_registers]
    set registers [port_registers [dict get $pin_sides $side]]
    foreach inst $registers {
      $group addInst $inst
    }
    puts "$side port registers: [llength $registers] in a strip of $depth um"
  }
}

# every synthesis buffer goes, repair puts back what the placement needs
remove_buffers

# pins follow a first placement of the cells
global_placement -skip_io -density $place_density
place_pins_by_side
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# buffer_ports and repair_design skip a net held by case analysis, so scan_en is freed for them
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
write_db $out/place.odb

# slow-corner timing with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 3 > $out/place_setup.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 3 \
  > $out/place_internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt

# start, end, depth and wire share of the worst paths in a report_checks file
proc summarize_paths {report_file summary_file} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set summary [open $summary_file w]
  puts $summary [format "%9s %6s %8s %8s %6s  %s" slack depth cell_ps wire_ps wire% "startpoint -> endpoint"]
  foreach block [lrange [split [string map {"Startpoint:" \x01} $text] \x01] 1 end] {
    regexp {^\s*(\S+)} $block -> start
    regexp {Endpoint:\s*(\S+)} $block -> end
    regexp {(-?[0-9.]+)\s+slack} $block -> slack
    set cell 0.0
    set wire 0.0
    set depth 0
    foreach line [split $block "\n"] {
      if {[string match "*data arrival time*" $line]} {
        break
      }
      if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+/\S+)} $line -> delay time name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      if {[sta::Pin_is_driver $pin]} {
        set cell [expr {$cell + $delay}]
        incr depth
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set share [expr {$cell + $wire > 0 ? 100.0 * $wire / ($cell + $wire) : 0}]
    puts $summary [format "%9.1f %6d %8.1f %8.1f %5.0f%%  %s -> %s" $slack $depth $cell $wire $share $start $end]
  }
  close $summary
}
summarize_paths $out/place_setup.rpt $out/place_paths.txt
summarize_paths $out/place_internal.rpt $out/place_internal_paths.txt

set block [ord::get_db_block]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set metrics [open $out/place.metrics w]
puts $metrics "stage place"
puts $metrics [format "setup_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $metrics [format "wns_ns %.3f" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e9}]]
puts $metrics [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $metrics [format "hold_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $metrics "cells $cells"
puts $metrics "taps $taps"
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "core_area_um2 %.1f" $core_area]
puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $metrics
puts [exec cat $out/place.metrics]
