source flow/load.tcl
source flow/corners.tcl
read_db $out/eco.odb
source flow/net_names.tcl

# fill every gap in the rows, after routing so that no wire moves
# The placer fills beside a cell of each flavour with that flavour's cells (DPL-0050 where
# a flavour has none), so every flavour in the layout gives its own.
set fillers {}
foreach vt [layout_vts] {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${base}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# the database and DEF are written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

read_corners
read_constraints
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# The port budgets' reference register is chosen when the constraints are read, so they
# are read again on the extracted parasitics, as sign-off reads them.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
write_reports final
write_metrics final
