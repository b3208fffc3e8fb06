source flow/load.tcl
read_db $out/route.odb
source flow/net_names.tcl

# in a session of its own, because extraction drops the router's patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
