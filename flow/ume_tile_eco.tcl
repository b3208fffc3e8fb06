source flow/clock_groups.tcl

# late port registers behind a split leaf
# A leaf buffer that the ECO puts at the centre of far registers hangs off the leaf that
# they left, behind that leaf's own delay cells, and adds its wire and its own delay. The
# tile's east port registers (staged_parity and 8 more) came out 98 ps after the mean at
# SS against a limit of 58.8. A split leaf later than the mean loses the delay cells in
# front of it and then takes its clock from further up the chain, one cell at a time.
proc split_leaf_excess {} {
  set means [group_latencies]
  set mean [sta::time_ui_sta [mean_clock_arrival clk slow]]
  set late {}
  dict for {key latency} $means {
    lassign $key kind point
    if {$kind eq "register" && [string match clkleaf_* $point]} {
      lappend late $point [expr {[lindex $latency 1] - $mean}]
    }
  }
  return $late
}

proc upstream_net {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set block [ord::get_db_block]
set stage_delay 30e-12
set leaf_mends 0
foreach {name excess} [split_leaf_excess] {
  puts [format "split leaf %s: %.1f ps after the mean at SS" $name [expr {$excess * 1e12}]]
  if {$excess < $stage_delay} {
    continue
  }
  set term [[$block findInst $name] findITerm A]
  set steps [expr {int(round($excess / $stage_delay))}]
  set removed [undelay_clock_pin $term $steps]
  for {set step $removed} {$step < $steps} {incr step} {
    set up [upstream_net [$term getNet]]
    if {$up eq ""} {
      break
    }
    $term disconnect
    $term connect $up
  }
  puts "split leaf $name: $removed delay cells taken off, [expr {$step - $removed}] stages up the chain"
  incr leaf_mends
}
if {$leaf_mends} {
  eco_parasitics
  foreach {name excess} [split_leaf_excess] {
    puts [format "split leaf %s: %.1f ps after the mean at SS" $name [expr {$excess * 1e12}]]
  }
}

# slew on routed wire
# repair_design judges a net on its own estimate of the wire, so it leaves nets whose
# routed wire is much longer: a scan enable net of 41 clock gates on 220 um of M2 and M3
# (358 ps at TT), and a 13 um net that the router took round 195 um (hold7013/A, 490 ps
# at SS). Loads spread wider than 30 um get a buffer for each group of them, on any other
# net the driver is sized up, and a driver without a stronger size gets a buffer beside
# it. The pins are taken from the round's input extraction as well as from the
# parasitics after the repairs, since a changed net's estimate can put it under the
# limit: the tile's scan enable net of 41 clock gates read 324 ps at FF on the first
# round's extraction, under the limit after the second round's repairs, and 349 ps once
# routed again.
proc slew_violators {} {
  set found {}
  foreach corner {slow fast} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scene $corner -verbose
    set text [utl::redirectStringEnd]
    foreach {match name slew} [regexp -all -inline {Pin (\S+) [\^v] \(corner \S+\)\s+max slew\s+\S+\s+slew\s+(\S+)} $text] {
      if {![dict exists $found $name] || [dict get $found $name] < $slew} {
        dict set found $name $slew
      }
    }
  }
  return $found
}

proc load_groups {entries span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $entries] < 2} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [load_groups [lrange $sorted $half end] $span]]
}

# the smallest master of the driver's family with at least the drive asked for, else the
# strongest
proc stronger_master {master factor} {
  set pattern {^(.+)x([0-9]+)(p[0-9]+)?f?(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> family drive fraction suffix]} {
    return ""
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set wanted [expr {$drive * $factor}]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp $pattern [$other getName] -> other_family other_drive other_fraction other_suffix] ||
          $other_family ne $family || $other_suffix ne $suffix || $other_drive <= $drive ||
          [lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} {
        continue
      }
      if {$best eq "" || ($best_drive < $wanted && $other_drive > $best_drive) ||
          ($other_drive >= $wanted && $other_drive < $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# a buffer at the centre of each group of a net's loads, driven by the net
proc buffer_groups {net groups prefix} {
  global split_master
  set block [ord::get_db_block]
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    set buffer_name [new_cell_name $prefix]
    set buffer [odb::dbInst_create $block $split_master $buffer_name]
    set group_net [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach entry $group {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $group_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return [llength $groups]
}

# loads of a net with their places
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $term $x $y]
    }
  }
  return $loads
}

set slew_limit 320.0
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slew_splits 0
set slew_sizes 0
set slew_drives 0
set violators [slew_violators]
foreach corner {slow fast} {
  read_spef -corner $corner $out/$input.spef
}
dict for {name slew} [slew_violators] {
  if {![dict exists $violators $name] || [dict get $violators $name] < $slew} {
    dict set violators $name $slew
  }
}
eco_parasitics
set nets [dict create]
dict for {name slew} $violators {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set worst [expr {[dict exists $nets [$net getName]] ? [lindex [dict get $nets [$net getName]] 1] : 0}]
  dict set nets [$net getName] [list $net [expr {max($worst, $slew)}]]
}
dict for {name entry} $nets {
  lassign $entry net slew
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set loads [net_loads $net]
  set groups [load_groups $loads [ord::microns_to_dbu 30.0]]
  if {[llength $loads] >= 4 && [llength $groups] > 1} {
    incr slew_splits [buffer_groups $net $groups slew_split]
    puts "slew: $name, [llength $loads] loads in [llength $groups] groups"
    continue
  }
  set inst [$driver getInst]
  set master [stronger_master [$inst getMaster] [expr {max(2.0, 1.5 * $slew / $slew_limit)}]]
  if {$master eq ""} {
    lassign [$driver getAvgXY] found x y
    set buffer_name [new_cell_name slew_drive]
    incr slew_drives
    set buffer [odb::dbInst_create $block $split_master $buffer_name]
    set drive_net [odb::dbNet_create $block ${buffer_name}_net]
    $driver disconnect
    $driver connect $drive_net
    [$buffer findITerm A] connect $drive_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "slew: $name, buffer beside [$inst getName], no stronger [[$inst getMaster] getName]"
    continue
  }
  puts "slew: $name, [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
  incr slew_sizes
}
puts "slew mend: [dict size $nets] nets, $slew_splits buffers for load groups, $slew_sizes drivers sized up,\
  $slew_drives buffers beside drivers"

# the scan enable's nets by structure
# The scan enable is held constant in both modes, so only the slew of its nets counts. The
# repairs judge a net that they change on its own estimate, and the last round's route
# comes after them: in the layout of commit 92b48d5 a BUFx24 that the second round's
# repair_design had put in drove 64 clock gate and register SE pins spread over 41 by
# 44 um, and the pins read up to 345 ps at FF against the limit of 320 once routed. Every
# net of the scan enable's buffer tree whose loads spread wider than 30 um gets a buffer
# for each group of them, whatever its slew on the estimate; 26 of that layout's 106 nets
# of the tree were so spread.
proc scan_enable_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] ||
        ![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
      continue
    }
    foreach out [[$term getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[scan_enable_nets [$out getNet]]
      }
    }
  }
  return $nets
}

set scan_enable_splits 0
set scan_enable_nets_split 0
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan enable port scan_en not found"
}
foreach net [scan_enable_nets [$port getNet]] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads [net_loads $net]
  set groups [load_groups $loads [ord::microns_to_dbu 30.0]]
  if {[llength $loads] >= 4 && [llength $groups] > 1} {
    incr scan_enable_splits [buffer_groups $net $groups scan_enable_split]
    incr scan_enable_nets_split
  }
}
puts "scan enable nets: $scan_enable_nets_split spread nets, $scan_enable_splits buffers for load groups"
