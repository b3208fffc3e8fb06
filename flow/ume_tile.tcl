set level ume_tile
set level_vts {LVT}

# floorplan
set utilization 0.56
# The outline is frozen with the die area limit at the width that 56% gave at RTL freeze
# (240.084 um), so a later netlist is placed at a higher utilization instead of growing it.
set core_sites 4446
set core_height 70.0
set top_routing_layer M6
set supply_pin_layer M6
set macro_halo 1.0

# staging at the west end, beside the lane pins
# The intake's 1,600 flops and their muxes need about 1,000 um2, so a 12 um strip spilled
# between the stacks and crowded the clock and hold repair there.
set intake_width 22.0
set staging_channel 8.0

# bank columns along the north edge, each two SRAMs around one pin channel
set column_channel 8.0
set east_margin 4.0

# pins by side
set pin_sides {
  west  {lane_in_* lane_out_* clk rst_n}
  east  {fire_* staged_* cfg_* scan_*}
}

# placement
set place_density 0.62
set port_register_sides {east 4.0}

# clock tree
# Each clock gate is copied for every cluster of at most 16 of its registers, and the
# copies, sized to ICGx3, drive their registers with no tree below them, so a gated
# register is reached through one gate instead of a gate and two levels of buffers.
# A copy of 16 registers or less whose registers span more than 40 um of half perimeter is
# split again: the third pass's copies that broke the clock slew limit at TT spanned 52 to
# 121 um (runs/clock-distribution.rst).
set clone_gate_limit {10.0 16 40.0}
set clock_gate_master ICGx3_ASAP7_75t_L

# The sinks west of the staging stacks get a tree of their own from the pin.
set clock_west_limit 22.0

# The lane inputs are held against the mean clock arrival, so every gated group of
# registers, and every macro, is brought to the latency of the latest group.
set balance_gated_levels 1

# hold repair
# From global route to extraction, hold fell by 16.6 ps or more on 1% of the tile's
# near-critical endpoints at FF (runs/hold-margin.rst), so the route stage repairs to that
# margin. The ECO repairs on extracted parasitics, and 5 ps there left 3 scan inputs 7.7 ps
# short after its route.
set hold_margin 17.0
set eco_hold_margin 10.0
