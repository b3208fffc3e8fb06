source flow/load.tcl
source flow/corners.tcl
read_db $out/route.odb
read_corners
read_constraints
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_before.spef
}
write_reports eco_before
write_metrics eco_before

# The last misses are repaired on the routed database. New buffers go in beside their
# loads, the nets whose pins changed lose their wires, and the router joins them again.
set before [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $places $name] || [dict get $places $name] ne $place} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
}
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched $name] || ![dict exists $before $name] ||
      [dict get $before $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "nets to route again: $changed"
global_route -end_incremental
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/eco.odb
