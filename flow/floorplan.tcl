source flow/load.tcl
read_db $out/scan.odb
set block [ord::get_db_block]

# cell and macro area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline on whole rows and sites
set row_height 0.27
set site_width 0.054
if {$level eq "ume_top"} {
  set tile [[ord::get_db] findMaster ume_tile]
  set sched [[ord::get_db] findMaster ume_sched]
  set tile_width [microns [$tile getWidth]]
  set tile_height [microns [$tile getHeight]]
  set sched_width [microns [$sched getWidth]]
  set sched_height [microns [$sched getHeight]]
  set width [expr {$spine_width + $tile_width + $channel + $sched_width}]
  set height [expr {2 * $edge_margin + 4 * $tile_height + 3 * $channel}]
} else {
  set height $core_height
  set width [expr {($cell_area + $macro_area) / $utilization / $height}]
}
set rows [expr {int(ceil($height / $row_height))}]
set sites [expr {int(ceil($width / $site_width))}]
if {[info exists core_sites]} {
  set sites $core_sites
}
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
# a margin of two rows keeps the edge rails and their vias inside the die
set margin 0.54
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# macros by master
switch $level {
  ume_tile {
    set regfile [[ord::get_db] findMaster fakeregfile_128x64]
    set regfile_width [microns [$regfile getWidth]]
    set regfile_height [microns [$regfile getHeight]]
    set sram [[ord::get_db] findMaster fakeram_256x64]
    set sram_width [microns [$sram getWidth]]
    set sram_height [microns [$sram getHeight]]

    # staging stacks, one facing the intake and a pair around the staging channel
    set regfiles [instances_of fakeregfile_128x64]
    set stack_a [expr {$margin + $intake_width}]
    set stack_b [expr {$stack_a + $regfile_width + 2 * $macro_halo}]
    set stack_c [expr {$stack_b + $regfile_width + $staging_channel}]
    set south $margin
    set north [expr {$margin + $height - $regfile_height}]
    fix_macro [lindex $regfiles 0] $stack_a $south R0
    fix_macro [lindex $regfiles 1] $stack_a $north R0
    fix_macro [lindex $regfiles 2] $stack_b $south MY
    fix_macro [lindex $regfiles 3] $stack_b $north MY
    fix_macro [lindex $regfiles 4] $stack_c $south R0

    # bank columns, spread evenly between the staging and the east margin
    # The names give column-major order, so each pair is one column with row 0 on the west.
    set srams [instances_of fakeram_256x64]
    set column_width [expr {2 * $sram_width + $column_channel}]
    set first [expr {$stack_c + $regfile_width}]
    set gap [expr {($margin + $width - $east_margin - $first - 4 * $column_width) / 4.0}]
    if {$gap < 2 * $macro_halo} {
      error [format "the bank columns need %.1f um more width" [expr {4 * (2 * $macro_halo - $gap)}]]
    }
    for {set column 0} {$column < 4} {incr column} {
      set x [expr {$first + $gap + $column * ($column_width + $gap)}]
      set y [expr {$margin + $height - $sram_height}]
      fix_macro [lindex $srams [expr {2 * $column}]] $x $y MY
      fix_macro [lindex $srams [expr {2 * $column + 1}]] [expr {$x + $sram_width + $column_channel}] $y R0
    }
  }
  ume_sched {
    # the base SRAM on the east edge, its pins facing the table logic
    set sram [lindex [instances_of fakeram7_256x32] 0]
    set sram_width [microns [[$sram getMaster] getWidth]]
    set sram_height [microns [[$sram getMaster] getHeight]]
    fix_macro $sram [expr {$margin + $width - $sram_width}] \
      [expr {$margin + $height - $sram_height}] R0
  }
  ume_top {
    set tiles [instances_of ume_tile]
    for {set bank 0} {$bank < 4} {incr bank} {
      fix_macro [lindex $tiles $bank] [expr {$margin + $spine_width}] \
        [expr {$margin + $edge_margin + $bank * ($tile_height + $channel)}] R0
    }
    # u_sched level with tiles 1 and 2
    set middle [expr {$margin + $edge_margin + 2 * $tile_height + 1.5 * $channel}]
    fix_macro [lindex [instances_of ume_sched] 0] [expr {$margin + $width - $sched_width}] \
      [expr {$middle - $sched_height / 2.0}] R0
  }
}

# rows, keep-outs and taps
# Rows shorter than a tap pitch beside a macro get no tap, so untapped rows are removed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set removed 0
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  set taps {}
  if {[dict exists $tapped [$box yMin]]} {
    set taps [dict get $tapped [$box yMin]]
  }
  foreach x $taps {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows without a tap removed: $removed"

if {[info exists scan_spans]} {
  set sched [[lindex [instances_of ume_sched] 0] getBBox]
  set die [$block getDieArea]
  dict for {position patterns} $scan_spans {
    if {$position eq "below"} {
      set span [format %.3f-%.3f [microns [$die yMin]] [expr {[microns [$sched yMin]] - 1.0}]]
    } else {
      set span [format %.3f-%.3f [expr {[microns [$sched yMax]] + 1.0}] [microns [$die yMax]]]
    }
    set_io_pin_constraint -pin_names [ports_matching $patterns] -region right:$span
  }
}

place_pins_by_side
write_db $out/floorplan.odb
