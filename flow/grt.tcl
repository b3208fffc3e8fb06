source flow/load.tcl
source flow/corners.tcl
read_db $out/cts.odb
read_corners
read_constraints
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
free_scan_enable

# routing layers and track derating
# The platform's derating of 0.25 left over a thousand overflows beside the staging stacks
# of the tile at 28% average use, so the upper layers hold back only a tenth. With a tenth
# on M2 and M3 as well, the scheduler's global route loaded them to 50% and 59% and left
# M6 almost empty, and its detailed route had 33,000 violations after the first pass,
# since the cells' pins take much of M2 and M3. Those two are derated more.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.10
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose

# repair with global route parasitics
# The port budgets' reference register is chosen when the constraints are read, so they
# are read again on each new estimate.
proc read_on_estimate {} {
  global level
  estimate_parasitics -global_routing
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}
read_on_estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt
read_on_estimate
# A level may set grt_setup_margin: what its detailed route and extraction take from the
# global route estimate.
repair_setup -setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : 10}] \
  -repair_tns 100
if {$::env(ROUTE_HOLD_REPAIR)} {
  repair_hold 40
}
global_route -start_incremental
detailed_placement -max_displacement {60 10}
global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt
check_placement -verbose

read_on_estimate
write_guides $out/route.guide
write_db $out/grt.odb
write_reports grt
write_metrics grt
