source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out build/$level
set_thread_count $::env(THREADS)

proc read_physical {} {
  global tech_lef platform_dir level_vts macro_masters
  read_lef $tech_lef
  foreach lef [kit_lefs $level_vts] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef [partition_lefs] {
    read_lef $lef
  }
}

# timing views at one corner, with the RVT buffer that drives the top's ports
proc read_timing {corner} {
  global level_vts lib_dir macro_masters
  foreach lib [kit_libs $corner $level_vts] {
    read_liberty $lib
  }
  if {"RVT" ni $level_vts} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz]
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  foreach lib [partition_libs $corner] {
    read_liberty $lib
  }
}

proc partition_lefs {} {
  global partitions
  if {![info exists partitions]} {
    return {}
  }
  return [lmap partition $partitions {format build/%s/abstract/%s.lef $partition $partition}]
}

proc partition_libs {corner} {
  global partitions
  if {![info exists partitions]} {
    return {}
  }
  set name [dict get {SS slow TT typical FF fast} $corner]
  return [lmap partition $partitions {format build/%s/abstract/%s_%s.lib $partition $partition $name}]
}

# instances of one master, in the order of the numbers in their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
      lappend found [list [join [lmap n $numbers {format %06d $n}] .] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fix_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# pins on their sides, with the order left to the pin placer
# At the top each lane group is held to the span of its own tile.
proc place_pins_by_side {} {
  global pin_sides
  dict for {side patterns} $pin_sides {
    set edge [dict get {west left east right north top south bottom} $side]
    set span *
    if {$side eq "north" && [info exists ::north_above]} {
      set box [[lindex [instances_of $::north_above] 0] getBBox]
      set span [format %.3f-%.3f [microns [$box xMin]] [microns [$box xMax]]]
    }
    set_io_pin_constraint -pin_names [ports_matching $patterns] -region $edge:$span
  }
  if {[info exists ::lane_patterns]} {
    set tiles [instances_of ume_tile]
    foreach bank {0 1 2 3} {
      set box [[lindex $tiles $bank] getBBox]
      set low [expr {[microns [$box yMin]] + 1.0}]
      set high [expr {[microns [$box yMax]] - 1.0}]
      set patterns [string map [list <b> $bank] $::lane_patterns]
      set_io_pin_constraint -pin_names [ports_matching $patterns] -region left:$low-$high
    }
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
}
