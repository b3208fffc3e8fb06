source flow/load.tcl
read_db $out/grt.odb
read_guides $out/route.guide
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -droute_end_iter 64 -verbose 1
write_db $out/route.odb
