proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc clock_path_at {pin rise_fall side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rise_fall $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no $side clock arrival at [get_full_name $pin]"
  }
  return $path
}

proc pin_names {pins} {
  return [lmap pin $pins {get_full_name $pin}]
}

# edge of its clock on which a register launches
proc active_edge {clock_pin} {
  set found ""
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$found eq ""} {
    error "[get_full_name $clock_pin] launches no data"
  }
  return [dict get {rise rise fall fall ^ rise v fall} $found]
}

# The capture clock path of a check may be the early or the late arrival (a port's reference
# register is taken at the path's own side), so the side is found from the arrival itself.
proc arrival_side {pin rise_fall arrival} {
  foreach side {min max} {
    set path [clock_path_at $pin $rise_fall $side]
    if {abs([$path arrival] - $arrival) < 1e-16} {
      return [list $side $path]
    }
  }
  error "capture clock arrival [picoseconds $arrival] ps at [get_full_name $pin] is neither its early nor its late arrival"
}

# The path end of this sta has no accessor for its pessimism removal, so the figure is read
# from its own record of the path in JSON.
proc credited_pessimism {end} {
  sta::set_report_path_format json
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  set record [sta::redirect_string_end]
  sta::set_report_path_format full
  if {![regexp {"crpr": (-?[0-9.]+e[-+][0-9]+)} $record -> value]} {
    error "the JSON record of the path holds no crpr"
  }
  return [expr {abs($value)}]
}

# An input delay counts from the register that at_mean_arrival chose for the SDC. The input's
# path does not name that register, so it is taken from the procedure's record of its choice.
proc reference_register {clock} {
  if {![array exists ::clock_arrival::chosen]} {
    return ""
  }
  set keys [array names ::clock_arrival::chosen "[get_name $clock],*"]
  if {[llength $keys] != 1} {
    return ""
  }
  return $::clock_arrival::chosen([lindex $keys 0])
}

proc clock_figures {end} {
  set side [$end min_max]
  set clock [get_property $end startpoint_clock]

  # capture clock
  set capture [$end target_clk_path]
  if {$capture eq "NULL" || $capture eq ""} {
    error "the path end has no capture clock path"
  }
  set capture_pin [$capture pin]
  set capture_edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
  lassign [arrival_side $capture_pin $capture_edge [$capture arrival]] capture_side capture
  set capture_time [[$end target_clk] time $capture_edge]
  set capture_latency [expr {[$capture arrival] - $capture_time}]

  # launch clock, or the reference register of an input delay
  set data_points [llength [get_property $end points]]
  set launch_pins [lrange [[$end path] pins] $data_points end]
  if {[llength $launch_pins]} {
    set launch_pin [lindex $launch_pins 0]
  } else {
    set launch_pin [reference_register $clock]
    if {$launch_pin eq ""} {
      error "the path starts at a port and no single reference register of [get_name $clock] is on record"
    }
  }
  set launch_edge [active_edge $launch_pin]
  set launch [clock_path_at $launch_pin $launch_edge $side]
  if {[llength $launch_pins] && [pin_names [$launch pins]] ne [pin_names $launch_pins]} {
    error "the $side clock arrival at [get_full_name $launch_pin] takes another route than the path's launch clock"
  }
  set launch_time [$clock time $launch_edge]
  set launch_latency [expr {[$launch arrival] - $launch_time}]

  # last pin of both clock paths, counted from the clock source
  set common ""
  foreach launch_name [lreverse [pin_names [$launch pins]]] capture_name [lreverse [pin_names [$capture pins]]] {
    if {$launch_name ne $capture_name} {
      break
    }
    set common $launch_name
  }
  if {$common eq ""} {
    error "the launch and capture clock paths share no pin"
  }
  set common_pin [sta::find_pin $common]
  set common_launch [expr {[[clock_path_at $common_pin $launch_edge $side] arrival] - $launch_time}]
  set common_capture [expr {[[clock_path_at $common_pin $capture_edge $capture_side] arrival] - $capture_time}]
  set pessimism [expr {abs($common_capture - $common_launch)}]
  set credited [credited_pessimism $end]

  # Between two registers sta credits the pessimism at that pin, to the four digits of its record.
  if {[llength $launch_pins] && ![$end is_output_delay]
      && abs($credited - $pessimism) > max(0.05e-12, 1e-3 * $pessimism)} {
    error "sta credits [picoseconds $credited] ps, but the common pin $common gives [picoseconds $pessimism] ps"
  }

  return [list [picoseconds [$end slack]] [picoseconds $launch_latency] [picoseconds $capture_latency] \
    [picoseconds $common_launch] [picoseconds $common_capture] [picoseconds $pessimism] [picoseconds $credited] \
    $common [get_full_name $launch_pin] [get_full_name $capture_pin]]
}

# objects that a class selects
proc boundary_objects {kind patterns} {
  switch $kind {
    pins {
      set found [get_pins -quiet $patterns]
    }
    inputs {
      set found [get_pins -quiet -filter "direction == input" $patterns]
    }
    ports {
      set found [get_ports -quiet $patterns]
    }
    registers {
      set found {}
      foreach register [all_registers -cells] {
        foreach pattern $patterns {
          if {[string match $pattern [get_full_name $register]]} {
            lappend found $register
            break
          }
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "no $kind match $patterns"
  }
  return $found
}

proc worst_end {side selection} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no timed path"
  }
  return $worst
}

# boundary classes
set boundary_classes {}
foreach bank $banks {
  lappend boundary_classes tile${bank}_to_spine [list -through pins u_tile$bank/lane_out_* -to registers fab_out${bank}_*]
  lappend boundary_classes spine_to_tile$bank [list -through pins [list u_tile$bank/lane_in_valid u_tile$bank/lane_in_data*]]
  lappend boundary_classes sched_to_tile$bank [list -through pins u_tile$bank/fire_*]
  lappend boundary_classes tile${bank}_to_sched [list -through pins u_tile$bank/staged_*]
}
lappend boundary_classes edge_to_sched [list -through inputs u_sched/edge_*]
foreach bank $banks {
  lappend boundary_classes fab_in${bank}_input [list -from ports [list fab_in${bank}_valid fab_in${bank}_data*]]
}
lappend boundary_classes edge_record_input [list -from ports {edge_valid edge_record*}]
foreach bank $banks {
  lappend boundary_classes fab_out${bank}_output [list -to ports fab_out${bank}_*]
  lappend boundary_classes fab_in${bank}_ready_output [list -to ports fab_in${bank}_ready]
}
lappend boundary_classes step_done_output [list -to ports step_done]
lappend boundary_classes edge_ready_output [list -to ports edge_ready]

set boundary_file $out/${name}_boundaries.txt
set table [open $boundary_file w]
puts $table "clock paths across the boundaries, $mode mode at $corner, in ps"
puts $table "launch, capture: clock latency of the launch and the capture register, derates included"
puts $table "common_l, common_c: arrival at the common pin on the launch and on the capture clock path"
puts $table "crpr_pin: their difference, crpr_sta: the pessimism that sta removes from the path"
puts $table "an input port launches and an output port captures at the SDC's reference register"
puts $table ""
puts $table [format "%-22s %-5s %8s %8s %8s %8s %8s %8s %8s  %s" class check slack launch capture \
  common_l common_c crpr_pin crpr_sta "common pin | launch clock pin -> capture clock pin"]
set boundary_errors 0
foreach {class specification} $boundary_classes {
  foreach {side check} {max setup min hold} {
    if {[catch {
      set selection {}
      foreach {option kind patterns} $specification {
        lappend selection $option [boundary_objects $kind $patterns]
      }
      lassign [clock_figures [worst_end $side $selection]] slack launch capture common_launch common_capture \
        pessimism credited common launch_pin capture_pin
    } message]} {
      incr boundary_errors
      puts $table [format "%-22s %-5s ERROR %s" $class $check $message]
      puts "BOUNDARY $name $class $check ERROR $message"
      continue
    }
    puts $table [format "%-22s %-5s %8s %8s %8s %8s %8s %8s %8s  %s | %s -> %s" $class $check $slack $launch \
      $capture $common_launch $common_capture $pessimism $credited $common $launch_pin $capture_pin]
  }
}
set boundary_paths [llength $boundary_classes]
if {$boundary_errors} {
  set boundary_verdict "BOUNDARY FAIL $name: $boundary_errors of $boundary_paths paths not measured"
} else {
  set boundary_verdict "BOUNDARY DONE $name: $boundary_paths paths measured"
}
puts $table ""
puts $table $boundary_verdict
close $table
puts "$boundary_verdict, see $boundary_file"
