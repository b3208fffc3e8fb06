# Clock tree record of one level at one corner: the latency of every register group, the
# clock cells by kind, and the port registers' distance from the mean arrival.
#   LEVEL=ume_tile STAGE=cts CORNER=FF PARASITICS=place|global|<spef> openroad -exit -no_init scripts/clock_report.tcl
# One corner a session, as sign-off reads them. The port registers are those that a
# functional input port reaches, or that reach a functional output port, across
# combinational logic; the scan ports are held in functional mode and left out.

source flow/load.tcl
source flow/clock_groups.tcl
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 58.8}]
set database $out/$::env(STAGE).odb
if {![file exists $database]} {
  puts "CLOCK FAIL $level: no database $database"
  exit 1
}
read_db $database
read_timing $corner
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "place"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "CLOCK FAIL $level: no parasitics $parasitics"
  exit 1
}

proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {[string match *_copy* $name] ? "gate copy" : "gate"}]
  }
  if {[string match clkdelay_* $name]} {
    return "delay buffer"
  }
  if {[string match clkbuf_macro_* $name]} {
    return "macro buffer"
  }
  if {[string match clkleaf_* $name] || [string match clkbuf_leaf_* $name]} {
    return "leaf buffer"
  }
  if {[string match clk_entry_* $name] || [string match top_clk_* $name]} {
    return "entry and trunk buffer"
  }
  return "tree buffer"
}

# clock cells, counted along the tree from every register and macro
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  puts "CLOCK FAIL $level: clk reaches no register"
  exit 1
}
set cells {}
set groups {}
set all {}
dict for {pin corners} [dict get $latencies clk] {
  set term [sta::sta_to_db_pin $pin]
  set value [lindex [dict values $corners] 0]
  lappend all $value
  set point [delay_point $term]
  dict lappend groups [expr {$point eq "" ? "-" : [$point getName]}] $value
  set net [$term getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    dict set cells [$inst getName] [kind_of $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
set counts {}
dict for {name kind} $cells {
  dict incr counts $kind
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "CLOCK %s %s %s: %d sinks, latency %.1f to %.1f ps, mean %.1f ps" $level $corner $parasitics \
  [llength $all] [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}] [expr {$mean * 1e12}]]
dict for {kind count} $counts {
  puts "CLOCK cells: $count $kind"
}
dict for {group values} $groups {
  puts [format "GROUP %-60s %5d %7.1f %7.1f %7.1f" $group [llength $values] \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}

# port registers against the mean
proc is_register {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && ![is_register $inst]}]
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
    continue
  }
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set output [$term isOutputSignal]
        if {[$bterm getIoType] eq "INPUT" && !$output} {
          if {[is_register $inst]} {
            dict set ports [$inst getName] 1
          } elseif {[is_logic $inst]} {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && $output} {
          if {[is_register $inst]} {
            dict set ports [$inst getName] 1
          } elseif {[is_logic $inst]} {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
}
set over 0
set worst 0.0
set port_count 0
dict for {pin corners} [dict get $latencies clk] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![dict exists $ports [$inst getName]]} {
    continue
  }
  incr port_count
  set offset [expr {([lindex [dict values $corners] 0] - $mean) * 1e12}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $skew_limit} {
    incr over
  }
}
if {$port_count == 0} {
  puts "CLOCK FAIL $level: no port register found"
  exit 1
}
puts [format "CLOCK port registers %s: %d, %d over %.1f ps from the mean, worst %+.1f ps" $corner $port_count $over $skew_limit $worst]
