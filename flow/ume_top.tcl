set level ume_top
set level_vts {LVT}
set partitions {ume_tile ume_sched}

# synthesis
# The core reset has one register for each partition, so that each copy can be placed
# beside the partition it resets, and synthesis would otherwise merge the equal copies.
set keep_registers *copy_q*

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
  east  {scan_en scan_in?1[6-9]? scan_out?1[6-9]? scan_in?2[0-3]? scan_out?2[0-3]?}
}

# The tiles' scan ports stand beyond the scheduler's ends, since a path from the east edge
# level with it crossed it on M7 without repeaters (98 ps short in functional mode).
set scan_spans {
  below {scan_in?[0-7]? scan_out?[0-7]?}
  above {scan_in?[89]? scan_out?[89]? scan_in?1[0-5]? scan_out?1[0-5]?}
}
set lane_patterns {fab_in<b>_* fab_out<b>_*}
set north_above ume_sched

# placement
set place_density 0.60

# The top's own chains are stitched after placement, so until then the tie cells drive
# these ports and they are left unconstrained.
set waived_endpoints {scan_out\[2[0-3]\]}

# clock tree
# The spine's gated groups of 280 flops came out up to 100 ps apart and failed hold at
# every lane input against the mean arrival, so the groups are brought to one latency.
set balance_gated_levels 1
set split_shared_leaves 1

# ECO
# The lane, edge and control inputs are held against a reference register whose early
# latency, with the derating, lies 70 to 100 ps before the spine's late arrival at FF, so
# every input bit needs several hold buffers. On the first layout that took 12,400 plain
# buffers, or 4,800 of the platform's hold cells, which its settings otherwise bar.
set eco_hold_buffer_percent 40
set eco_hold_cells {HB*xp67_ASAP7_75t_L}
