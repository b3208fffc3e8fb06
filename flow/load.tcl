source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out build/$level
set_thread_count $::env(THREADS)

proc read_physical {} {
  global tech_lef platform_dir level_vts macro_masters
  read_lef $tech_lef
  foreach lef [kit_lefs [layout_vts]] {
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
  foreach lib [kit_libs $corner [layout_vts]] {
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
  bar_repair_vts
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

# Macro pins must sit on the routing tracks. The SRAMs' M4 pins lie off the tracks at an
# arbitrary origin, and the detailed router then found no path to some of them (DRT-0419,
# DRT-0255), so each SRAM is moved until its first pin's centre is on an M4 track and an
# M5 track. A partition's pins were placed on its own tracks, so its origin is moved to a
# common multiple of the M4, M5 and M6 pitches.
proc track_shift {value offset pitch} {
  set shift [expr {fmod($offset - $value, $pitch)}]
  if {$shift > $pitch / 2} {
    set shift [expr {$shift - $pitch}]
  } elseif {$shift <= -$pitch / 2} {
    set shift [expr {$shift + $pitch}]
  }
  return $shift
}

proc fix_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set x_pitch 0.048
  set y_pitch 0.048
  if {[$master getName] in {ume_tile ume_sched}} {
    set y_pitch 0.192
    set dx [track_shift $x 0.0 $x_pitch]
    set dy [track_shift $y 0.0 $y_pitch]
  } else {
    set pin ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        set pin $term
        break
      }
    }
    lassign [$pin getAvgXY] found px py
    set dx [track_shift [microns $px] 0.012 $x_pitch]
    set dy [track_shift [microns $py] 0.012 $y_pitch]
  }

  # keep inside the core
  set core [$block getCoreArea]
  if {$y + $dy < [microns [$core yMin]] - 1e-6} {
    set dy [expr {$dy + $y_pitch}]
  } elseif {$y + $dy + [microns [$master getHeight]] > [microns [$core yMax]] + 1e-6} {
    set dy [expr {$dy - $y_pitch}]
  }
  if {$x + $dx < [microns [$core xMin]] - 1e-6} {
    set dx [expr {$dx + $x_pitch}]
  } elseif {$x + $dx + [microns [$master getWidth]] > [microns [$core xMax]] + 1e-6} {
    set dx [expr {$dx - $x_pitch}]
  }
  set units [$block getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round(($x + $dx) * $units)}] [expr {round(($y + $dy) * $units)}]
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

# bit names of one bank's slice of the ports in bank_bits
proc bank_pins {bank} {
  set names {}
  if {[info exists ::bank_bits]} {
    dict for {port width} $::bank_bits {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[[expr {$bank * $width + $bit}]\]"
      }
    }
  }
  return $names
}

# pins on their sides, with the order left to the pin placer
# At the top each lane group is held to the span of its own tile.
proc place_pins_by_side {} {
  global pin_sides
  set sliced [concat {*}[lmap bank {0 1 2 3} {bank_pins $bank}]]
  dict for {side patterns} $pin_sides {
    set edge [dict get {west left east right north top south bottom} $side]
    set span *
    if {$side eq "north" && [info exists ::north_above]} {
      set box [[lindex [instances_of $::north_above] 0] getBBox]
      set span [format %.3f-%.3f [microns [$box xMin]] [microns [$box xMax]]]
    }
    set names [lmap name [ports_matching $patterns] {expr {$name in $sliced ? [continue] : $name}}]
    set_io_pin_constraint -pin_names $names -region $edge:$span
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
  if {[info exists ::bank_bits]} {
    set core [[ord::get_db_block] getCoreArea]
    set bottom [microns [$core yMin]]
    set quarter [expr {[microns [$core dy]] / 4.0}]
    foreach bank {0 1 2 3} {
      set names [bank_pins $bank]
      set low [expr {$bottom + $bank * $quarter + 1.0}]
      set high [expr {$bottom + ($bank + 1) * $quarter - 1.0}]
      set_io_pin_constraint -pin_names $names -region $::bank_side:$low-$high
    }
  }
  if {[info exists ::clock_pin_region]} {
    dict for {name region} $::clock_pin_region {
      set_io_pin_constraint -pin_names $name -region $region
    }
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
}
