source flow/load.tcl
# the routed database of the route stage, or of an ECO round (ECO_INPUT)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
read_db $out/$input.odb
source flow/net_names.tcl

# in a session of its own, because extraction drops the router's patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$input.spef
