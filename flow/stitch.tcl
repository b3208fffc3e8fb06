source flow/load.tcl
read_db $out/place.odb
set block [ord::get_db_block]

# clock source of a register, through clock buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the net that a port reaches through its port buffer, or that drives it through one
proc port_net {name direction} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    if {$direction eq "in" && [$term isInputSignal]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
    if {$direction eq "out" && [$term isOutputSignal]} {
      return [[$term getInst] findITerm A]
    }
  }
  if {$direction eq "out"} {
    return [[ord::get_db_block] findBTerm $name]
  }
  return $net
}

# the flop whose D a synchronizer's first stage drives, directly or through an inverter
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(INV|BUF)} $master] && [$term isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "[$first getName] drives no second stage"
}

set second_stages {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match *first_stage* [$inst getName]]} {
    dict set second_stages [[second_stage $inst] getName] 1
  }
}

# scan flops by clock, a synchronizer's two stages kept together as one unit
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $second_stages $name]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found for $name"
  }
  set unit [list $inst]
  if {[string match *first_stage* $name]} {
    lappend unit [second_stage $inst]
  }
  set box [$inst getBBox]
  set group [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $clock [list [$box xMin] [$box yMin] $unit $group]
}

# order along a serpentine of horizontal bands
# Bands of 10 um keep each link short, and alternate bands run in opposite directions.
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {x y band_height} {
  set band [expr {$y / $band_height}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# The flops behind one clock gate are kept together, because a link between two gated
# branches sees their skew and needs hold buffers. Groups follow each other by their centres.
proc serpentine {units band_height} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set ordered_groups {}
  dict for {group members} $groups {
    set xs [lmap unit $members {lindex $unit 0}]
    set ys [lmap unit $members {lindex $unit 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set keyed {}
    foreach unit $members {
      lappend keyed [list {*}[serpentine_key [lindex $unit 0] [lindex $unit 1] $band_height] [lindex $unit 2]]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend ordered_groups [list {*}[serpentine_key $x $y $band_height] [lmap entry $sorted {lindex $entry 2}]]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered_groups]] {
    lappend result {*}[lindex $entry 2]
  }
  return $result
}

# chains for each clock
# A level lists its chains as scan bit and clock, and a clock's chains share its flops evenly.
if {$level eq "ume_top"} {
  set chain_clocks {20 clk 21 clk 22 clk 23 ctl_clk}
} else {
  set chain_clocks {0 clk 1 clk 2 clk 3 clk}
}
set chains {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set bits {}
  dict for {bit name} $chain_clocks {
    if {$name eq $clock} {
      lappend bits $bit
    }
  }
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set units [serpentine [dict get $flops $clock] $band_height]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set index 0
  set taken 0
  foreach bit $bits {
    incr index
    set target [expr {($total * $index + [llength $bits] - 1) / [llength $bits]}]
    set chain_units {}
    while {$taken < $target && [llength $units]} {
      set units [lassign $units unit]
      lappend chain_units $unit
      incr taken [llength $unit]
    }

    # The flop nearest to scan_out ends the chain, so that the output path stays short in
    # functional mode too, where the top still times scan_out.
    set pin [[$block findBTerm scan_out\[$bit\]] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest 0
    set distance inf
    set position 0
    foreach unit $chain_units {
      set box [[lindex $unit end] getBBox]
      set d [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $position
      }
      incr position
    }
    set last [lindex $chain_units $nearest]
    set chain_units [linsert [lreplace $chain_units $nearest $nearest] end $last]
    set members [concat {*}$chain_units]
    dict set chains $bit [list $clock $members]
  }
}
set other [dict keys [dict remove $flops {*}[dict values $chain_clocks]]]
if {[llength $other]} {
  error "scan flops on clocks without a chain: $other"
}

# stitch
# Each flop's QN drives the next SI, so every stage inverts the shifted bit.
set chain_file [open $out/chains.txt w]
dict for {bit chain} $chains {
  lassign $chain clock members
  set source [port_net scan_in\[$bit\] in]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # the port, or its buffer, leaves the tie cell for the last QN
  set sink [port_net scan_out\[$bit\] out]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $source
  if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach term [$old getITerms] {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
  }
  if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } elseif {[$old getName] eq "scan_out\[$bit\]"} {
    # a tie net that also feeds other pins keeps the port's name, and a written
    # netlist would then join the port to the tie cell
    $old rename "scan_tie_$bit"
  }

  puts $chain_file "chain $bit clock $clock in scan_in\[$bit\] out scan_out\[$bit\] length [llength $members]"
  foreach inst $members {
    puts $chain_file [$inst getName]
  }
  puts "chain $bit: $clock, [llength $members] flops"
}
close $chain_file

# the top links the partitions' chains to scan bits 19 to 0, which its netlist already does
if {$level eq "ume_top"} {
  foreach inst [concat [instances_of ume_tile] [instances_of ume_sched]] {
    foreach term [$inst getITerms] {
      if {[string match scan_* [[$term getMTerm] getName]] && [$term getNet] eq "NULL"} {
        error "[$inst getName]/[[$term getMTerm] getName] is not connected"
      }
    }
  }
}

# scan port cells
# A chain's last flop drove its scan_out port straight, with no port buffer, and at the
# top the scheduler's scan pins stand about 1 um inside the east edge, where a port buffer
# alone leaves their hold short, so the ports that the level names get a delay cell.
proc port_cell {bterm master name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block ${name}_port]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $inner
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
    # the driver's net must not keep the port's name, or a written netlist joins it to the port
    if {[$net getName] eq [$bterm getName]} {
      $net rename ${name}_source
    }
  } else {
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 1000)}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

set port_cells 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_* $name]} {
    continue
  }
  set index [regexp -inline {[0-9]+} $name]
  if {[info exists scan_delay_ports] && [regexp $scan_delay_ports $name]} {
    port_cell $bterm $scan_delay_cell scan_delay_[expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]_$index
    incr port_cells
    continue
  }
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver ""
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne "" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    port_cell $bterm BUFx2_ASAP7_75t_L scan_out_buffer_$index
    incr port_cells
  }
}
puts "scan port cells: $port_cells"

write_db $out/stitch.odb
