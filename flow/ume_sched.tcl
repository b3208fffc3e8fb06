set level ume_sched
set level_vts {LVT}

# floorplan
set utilization 0.56
set core_height 145.0
set top_routing_layer M6
set supply_pin_layer M6
set macro_halo 1.0

# pins by side
set pin_sides {
  west  {fire_* staged_* cfg_* clk rst_n}
  north {edge_* step_done tbl_*}
  east  {scan_*}
}

# placement
set place_density 0.62
