# Slack of every partition crossing, for the partition budgets (scripts/budgets.py).
#
# Sourced in a timing session that is already timed. In flat timing (copies set, from
# scripts/flat_timing.tcl) a crossing is a pin of a partition instance, and its paths are
# those through the leaf pins on the far side of it: an input's loads inside the partition,
# an output's loads outside it. In a partition's own session (scripts/budget_own.tcl) they
# are the paths through the port. One row a crossing: instance, port, direction, the worst
# setup and hold slack in ps ("none" where no path is timed).
#
# budget_rows instance: rows of one partition instance in flat timing
# budget_port_rows: rows of the design's own ports

proc budget_value {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc budget_worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e20} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc budget_rows {instance} {
  set rows {}
  set prefix $instance/
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set port [string range [get_full_name $pin] [string length $prefix] end]
    # the net inside the partition, and every leaf pin joined to it across the hierarchy
    set net [[$pin term] net]
    if {$net eq "NULL"} {
      set net [$pin net]
    }
    set far {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_hierarchical] || ![$other is_load]} {
        continue
      }
      set inside [string equal -length [string length $prefix] $prefix [get_full_name $other]]
      if {($direction eq "input") == $inside} {
        lappend far $other
      }
    }
    $pins finish
    set setup [budget_worst $far slack_max]
    set hold [budget_worst $far slack_min]
    lappend rows [list $instance $port $direction [budget_value $setup] [budget_value $hold] [llength $far]]
  }
  if {[llength $rows] == 0} {
    error "no pins of $instance"
  }
  return $rows
}

proc budget_port_rows {instance} {
  set rows {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend rows [list $instance $name $direction [budget_value $setup] [budget_value $hold] 1]
  }
  return $rows
}

proc budget_write {path rows} {
  set stream [open $path w]
  puts $stream [join {instance port direction setup_ps hold_ps far_pins} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}
