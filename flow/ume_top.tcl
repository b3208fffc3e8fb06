set level ume_top
set level_vts {LVT}
set partitions {ume_tile ume_sched}

# floorplan
set spine_width 14.0
set channel 5.0
set edge_margin 2.0
set top_routing_layer M7
set supply_pin_layer M7
set macro_halo 1.0

# pins by side, lanes beside their own tiles, the north group above u_sched
set pin_sides {
  north {edge_* step_done reg_* clk rst_n ctl_clk ctl_rst_n}
  east  {scan_*}
}
set lane_patterns {fab_in<b>_* fab_out<b>_*}
set north_above ume_sched

# placement
set place_density 0.60

# The partitions tie their scan outputs low until the chains are stitched, so their
# abstracts have no arc to them and these top ports are left unconstrained.
set waived_endpoints {scan_out\[*\]}
