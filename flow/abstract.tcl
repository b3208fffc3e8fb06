source flow/load.tcl
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
read_db $out/final.odb
read_timing $corner
set ::ume_abstract 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
# the top derates the model's arcs itself, so the general 5% is left out here
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
read_spef $out/final.spef
set_propagated_clock [all_clocks]

# one corner a session, or every view gets the slow clock-to-output
file mkdir $out/abstract
write_timing_model -library_name ${level}_$view -cell_name $level $out/abstract/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
