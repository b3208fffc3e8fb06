set level ume_sched
set level_vts {LVT}

# Setup repair may choose SLVT cells. On LVT alone the global route stage's repair stopped
# 26 ps short of its margin on the pick paths, and the route then lost another 15 ps.
set repair_vts {SLVT}

# floorplan
set utilization 0.56
# The outline is frozen with the die area limit at the width that 56% gave at RTL freeze
# (93.420 um), so a later netlist is placed at a higher utilization instead of growing it.
set core_sites 1730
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

# Each bank's fire, staged and configuration select bits take the quarter of the west edge
# that faces its tile, bank 0 in the south. The pin placer alone put bank 0 in the north
# half, 195 um from tile 0.
set bank_side left
set bank_bits {
  fire_valid 1 fire_tag 8 fire_slot 6 fire_parity 1 fire_write 1 fire_narrow 1
  staged_valid 1 staged_slot 6 staged_parity 1 cfg_valid 1
}

# placement
set place_density 0.62

# setup margins of the repairs, from the degradation measured on the fourth pass's layouts
# (runs/fourth-pass.rst): global route -2.2 ps at SS to -15.6 ps on the route's extraction
# (13.4 ps); the ECO's first round, repaired to +5 ps on its estimate, gave -10.6 ps and, in
# a later run, -25.3 ps once every net was routed again (15.6 to 30.3 ps).
set grt_setup_margin 25
set eco_setup_margin 35
