source flow/load.tcl
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set handoff build/handoff/$level
set work build/handoff/work/$level
file mkdir $handoff $work
read_db $out/final.odb
read_timing $corner

# constraints without input drivers
# write_timing_model folds the driving cell of the clock port into every arc (23 ps on the
# top's outputs at SS), and the top's constraints set one unconditionally, so the model
# reads a copy of them without it.
set stream [open constraints/$level.func.sdc]
set text [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set model_sdc $work/$level.func.$view.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $text
close $stream

set ::clock_tree_built 1
read_sdc $model_sdc
# the chip top derates the model's arcs itself, so the general 5% is left out here
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
read_spef $out/final.spef
set_propagated_clock [all_clocks]

# one corner a session, or every view gets the slow clock-to-output
write_timing_model -library_name ${level}_$view -cell_name $level $handoff/${level}_$view.lib

# clock tree arcs with the partitions' own insertion
# write_timing_model counts a partition's clock pin as a register and leaves out the clock
# tree arcs of its view, so the top's model at FF gave 229 ps (u_sched's pin) as its
# latest insertion, against 438 ps at u_sched's registers. The arcs are set again from the
# clock latency report, which adds those arcs.
proc clock_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set insertion {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set insertion $edge min $early
      dict set insertion $edge max $late
    }
  }
  if {[dict size $insertion] != 2} {
    error "no clock latency of $clock in:\n$text"
  }
  return $insertion
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

set model $handoff/${level}_$view.lib
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set clock_pins 0
set changed 0
set insertion {}
set tree ""
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set insertion {}
    if {[dict exists $clock_of $pin]} {
      set insertion [clock_insertion [dict get $clock_of $pin]]
      incr clock_pins
    }
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set tree ""
  }
  regexp {timing_type : (min|max)_clock_tree_path;} $line -> tree
  if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $tree ne "" && [dict size $insertion]} {
    set arc_edge $edge
  }
  if {[info exists arc_edge] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set line "$head[dict get $insertion $arc_edge $tree]$tail"
    unset arc_edge
    incr changed
  }
  lappend edited $line
}
if {$clock_pins == 0 || $changed != 4 * $clock_pins} {
  error "$changed clock tree arc values set for $clock_pins clock pins in $model"
}
set stream [open $model w]
puts -nonewline $stream [join $edited \n]
close $stream
if {$corner ne "SS"} {
  exit
}

# abstract
# Each occupied layer is covered whole. Nothing is routed above the level's top layer, so
# the layers above it stay free for the chip.
write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

# netlist without fill, decap and tap cells, the masters that have no signal pin
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} {
    continue
  }
  set signal_pins [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {[llength $signal_pins] == 0} {
    lappend physical_only [$master getName]
  }
}
puts "physical-only masters: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $handoff/$level.v
