# The top's own ECO repairs, after the common ones (flow/eco.tcl), on the routed database.
source flow/clock_groups.tcl

# early leaves inside the top's clock groups
# The group balance brings each group's mean to its aim, but a group whose registers lie
# far apart is split by the ECO's far-register rule into leaves that differ by a buffer and
# its wire. In the north-east box's input capture group of the latency-9 build, the
# registers left on the group's own leaves were clocked at 554 and 561 ps at SS and those
# behind the split leaves at 599 to 603, so the group met its aim of 579 on the mean while
# u_edge_intake.u_record_buffer.tail_valid stood 59.2 ps before the mean of the port
# registers, against a limit of 58.8. Each leaf buffer's registers, and each clock gate's,
# that lie more than half a delay buffer before their group's aim at both corners are
# brought to it, behind delay buffers of their own.
proc top_pin_arrival {term} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set clock [lindex [dict keys $found] 0]
  return [list [dict get $found $clock fast] [dict get $found $clock slow]]
}

# a group's aim at FF and SS, as the group balance sets it (flow/top_clock.tcl)
proc top_group_aim {branch side offsets} {
  if {$branch eq "box"} {
    set partition ume_sched
    set inst [lindex [instances_of ume_sched] 0]
  } else {
    set partition ume_tile
    set inst [lindex [instances_of ume_tile] [string range $branch 4 end]]
  }
  set insertion [list [partition_insertion $partition fast] [partition_insertion $partition slow]]
  set offset [expr {$side eq "launch" ? [lindex $offsets 1] : -[lindex $offsets 0]}]
  return [lmap value [top_pin_arrival [$inst findITerm clk]] add $insertion scale {1.0 1.6} {
    expr {$value + $add + $offset * $scale}}]
}

# the registers' clock pins behind a clock net, through buffers and gates
proc registers_behind {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[registers_behind [[$inst findITerm GCLK] getNet]]
    } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "CLK"} {
      lappend found $term
    }
  }
  return $found
}

# {point kind terms}: each leaf buffer that drives registers, with those registers, and each
# clock gate, with every register behind it
proc group_leaves {net} {
  set leaves {}
  set own {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[group_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend leaves [list $inst gate [registers_behind [[$inst findITerm GCLK] getNet]]]
    } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "CLK"} {
      lappend own $term
    }
  }
  if {[llength $own]} {
    lappend leaves [list [[driver_of $net] getInst] leaf $own]
  }
  return $leaves
}

proc mean_latency {terms} {
  set sum {0.0 0.0}
  foreach term $terms {
    set sum [lmap total $sum value [top_pin_arrival $term] {expr {$total + $value}}]
  }
  return [lmap total $sum {expr {$total / [llength $terms]}}]
}

proc pad_early_leaves {offsets} {
  set block [ord::get_db_block]
  set steps {15e-12 25e-12}
  if {![info exists ::clock_delays]} {
    set ::clock_delays 0
    foreach inst [$block getInsts] {
      if {[regexp {^clkdelay_([0-9]+)$} [$inst getName] -> index]} {
        set ::clock_delays [expr {max($::clock_delays, $index)}]
      }
    }
  }
  set padded 0
  foreach group $::top_clock_groups {
    lassign $group name branch side
    set aim [top_group_aim $branch $side $offsets]
    foreach leaf [group_leaves [[[$block findInst $name] findITerm Y] getNet]] {
      lassign $leaf inst kind terms
      if {![llength $terms]} {
        continue
      }
      set latency [mean_latency $terms]
      set short [lmap a $aim l $latency step $steps {expr {($a - $l) / $step}}]
      set count [expr {int(round(([lindex $short 0] + [lindex $short 1]) / 2.0))}]
      if {[lindex $short 0] < 0.5 || [lindex $short 1] < 0.5 || $count < 1} {
        continue
      }
      puts [format "top clock leaf %s (%s, %d registers): at %.1f and %.1f ps (FF, SS), aim %.1f and %.1f, %d delay buffers" \
        [$inst getName] $name [llength $terms] [expr {[lindex $latency 0] * 1e12}] [expr {[lindex $latency 1] * 1e12}] \
        [expr {[lindex $aim 0] * 1e12}] [expr {[lindex $aim 1] * 1e12}] $count]
      if {$kind eq "gate"} {
        delay_clock_pin [$inst findITerm CLK] $count
      } else {
        delay_leaf_registers $inst $count
      }
      incr padded $count
    }
  }
  puts "top clock leaves: $padded delay buffers"
  return $padded
}

# late leaves of the far-register rule
# The far-register rule (flow/eco.tcl) gives registers over 50 um from their leaf buffer a
# leaf buffer of their own at their centre, which clocks them a buffer and a long wire
# after their group. In the build of the mended control port the tree stage had put the
# box launch group's three registers on two leaves: tbl_req with edge_ready, 75 um apart,
# and step_done, 5 um from edge_ready. The rule gave edge_ready a leaf of its own
# (clkleaf_3), fed from tbl_req's leaf, and it stood 47 ps after the group's other two
# registers and 77.6 ps after the mean of the port registers at SS, against a limit of
# 58.8. A leaf that the rule made, whose registers lie more than half a delay buffer after
# their group's aim at both corners, hands its registers to the group's nearest other leaf
# buffer that stands within 50 um of each of them, and is removed.
proc join_late_leaves {offsets} {
  set block [ord::get_db_block]
  set steps {15e-12 25e-12}
  set reach [ord::microns_to_dbu 50.0]
  set joined 0
  foreach group $::top_clock_groups {
    lassign $group name branch side
    set aim [top_group_aim $branch $side $offsets]
    set leaves [group_leaves [[[$block findInst $name] findITerm Y] getNet]]
    foreach leaf $leaves {
      lassign $leaf inst kind terms
      if {$kind ne "leaf" || ![string match clkleaf_* [$inst getName]] || ![llength $terms]} {
        continue
      }
      set latency [mean_latency $terms]
      set late [lmap a $aim l $latency step $steps {expr {($l - $a) / $step}}]
      if {[lindex $late 0] < 0.5 || [lindex $late 1] < 0.5} {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $leaves {
        lassign $other other_inst other_kind
        if {$other_kind ne "leaf" || $other_inst eq $inst} {
          continue
        }
        lassign [[$other_inst findITerm Y] getAvgXY] found ox oy
        set farthest 0
        foreach term $terms {
          lassign [$term getAvgXY] found x y
          set farthest [expr {max($farthest, abs($x - $ox) + abs($y - $oy))}]
        }
        if {$farthest <= $reach && ($best eq "" || $farthest < $best_distance)} {
          set best $other_inst
          set best_distance $farthest
        }
      }
      if {$best eq ""} {
        puts [format "top late leaf %s (%s, %d registers): at %.1f and %.1f ps (FF, SS), aim %.1f and %.1f, no leaf of the group within 50 um" \
          [$inst getName] $name [llength $terms] [expr {[lindex $latency 0] * 1e12}] [expr {[lindex $latency 1] * 1e12}] \
          [expr {[lindex $aim 0] * 1e12}] [expr {[lindex $aim 1] * 1e12}]]
        continue
      }
      puts [format "top late leaf %s (%s, %d registers): at %.1f and %.1f ps (FF, SS), aim %.1f and %.1f, joined to %s, %.1f um away" \
        [$inst getName] $name [llength $terms] [expr {[lindex $latency 0] * 1e12}] [expr {[lindex $latency 1] * 1e12}] \
        [expr {[lindex $aim 0] * 1e12}] [expr {[lindex $aim 1] * 1e12}] [$best getName] \
        [expr {[ord::dbu_to_microns $best_distance]}]]
      set target [[$best findITerm Y] getNet]
      foreach term $terms {
        $term disconnect
        $term connect $target
      }
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr joined
    }
  }
  puts "top late leaves joined: $joined"
  return $joined
}

# hold cells beyond need on paths short of setup
# The tree stage pads every input on placement parasitics, on which the north-east box's
# capture gates stood 38 ps after their aim at SS. Once routed they stood at the mean, and
# edge_record[56] kept four HB4 cells (327 ps at SS) with 70 ps of hold slack at FF, while
# its setup came out 1.2 ps short at sign-off. On a path short of the setup target, each
# hold cell is taken one size down while the hold slack through it at FF stays above the
# floor, and put back where it would not.
set hold_cell_sizes {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

proc hold_through {pin} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc trim_hold_cells {setup_target hold_floor} {
  global hold_cell_sizes
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne "" && [[$inst cell] name] in [lrange $hold_cell_sizes 0 end-1] &&
          [$pin is_driver]} {
        lappend cells [get_full_name $inst]
      }
    }
    lappend ends [list [$end pin] [expr {[$end slack] * 1e12}] $cells]
  }
  set block [ord::get_db_block]
  set swaps 0
  foreach entry $ends {
    lassign $entry pin slack cells
    set name [get_full_name $pin]
    foreach cell $cells {
      set inst [$block findInst $cell]
      while {1} {
        set setup [get_property $pin slack_max]
        if {$setup >= $setup_target} {
          break
        }
        set master [[$inst getMaster] getName]
        set index [lsearch $hold_cell_sizes $master]
        if {$index < 0 || $index == [llength $hold_cell_sizes] - 1} {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $hold_cell_sizes [expr {$index + 1}]]]
        set hold [hold_through [get_pins $cell/Y]]
        if {$hold eq "" || $hold < $hold_floor} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          break
        }
        incr swaps
      }
    }
    puts [format "hold trim %s: setup %.1f -> %.1f ps at SS" $name $slack [get_property $pin slack_max]]
  }
  puts "hold trim: [llength $ends] endpoints under $setup_target ps, $swaps hold cells taken a size down"
  return $swaps
}

# Sign-off's timing of the routed top gave edge_record[56] 5.3 ps less setup than the
# flow's own extraction of the same database (-1.2 against +4.1 ps), and the route of a
# round's changed nets takes some more, so the top's last setup repair keeps 15 ps.
set top_setup_margin 15.0

if {[join_late_leaves $top_clock_offset]} {
  eco_parasitics
}
if {[pad_early_leaves $top_clock_offset]} {
  eco_parasitics
}
# Trimmed paths are left 10 ps over the setup margin and 10 ps over the hold margin, for
# the route of their changed nets.
if {[trim_hold_cells [expr {$top_setup_margin + 10.0}] [expr {$hold_margin + 10.0}]]} {
  eco_parasitics
}
repair_setup -setup_margin $top_setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold $eco_hold_buffer_percent
eco_parasitics
mend_hold $hold_margin
eco_parasitics
repair_design -slew_margin 20 -cap_margin 20
