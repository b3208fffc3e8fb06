source flow/load.tcl
source flow/corners.tcl
set mode $::env(MODE)
read_db $out/final.odb
read_corners
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# Port budgets count from the register nearest the mean clock arrival. One file serves both
# corners, so that register is chosen on the extracted tree at SS and FF together, and
# write_sdc names it as a plain -reference_pin that the chip reads without the flow's variables.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
file mkdir build/handoff/$level
write_sdc -no_timestamp build/handoff/$level/$level.$mode.sdc
