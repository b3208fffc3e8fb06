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
