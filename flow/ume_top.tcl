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
  north {edge_* step_done reg_* rst_n ctl_clk ctl_rst_n}
  east  {scan_en scan_in?1[6-9]? scan_out?1[6-9]? scan_in?2[0-3]? scan_out?2[0-3]?}
}

# The tiles' scan ports stand beyond the scheduler's ends, since a path from the east edge
# level with it crossed it on M7 without repeaters (98 ps short in functional mode).
set scan_spans {
  below {scan_in?[0-7]? scan_out?[0-7]?}
  above {scan_in?[89]? scan_out?[89]? scan_in?1[0-5]? scan_out?1[0-5]?}
}
set lane_patterns {fab_in<b>_* fab_out<b>_*}

# u_sched's scan pins lie at the east edge with almost no top wiring to its ports
set scan_delay_ports {^scan_(in|out)\[1[6-9]\]$}
set scan_delay_cell HB2xp67_ASAP7_75t_L
set north_above ume_sched

# placement
set place_density 0.60

# The clock pin stands above the spine, where the trunk to the tiles' clock pins starts.
set clock_pin_region {clk top:4.0-10.0}

# The top's own chains are stitched after placement, so until then the tie cells drive
# these ports and they are left unconstrained.
set waived_endpoints {scan_out\[2[0-3]\]}

# clock tree
# The trunk, the H to the tiles and the branch to u_sched are built by flow/top_clock.tcl.
# The spine's and the north-east box's input capture registers are set 20 ps (32 at SS)
# ahead of their partition's registers and their output launch registers 10 ps (16 at SS)
# behind, so that the ports, which need no setup margin, get a hold window from it. The
# launch side takes less, because its return registers also capture from the tiles.
set top_clock_offset {20e-12 10e-12}
set top_clock_chain {BUFx12_ASAP7_75t_L 20.0}
set other_clock_ports {ctl_clk}

# Every input bit needs hold padding against the reference register, and the platform's
# hold cells give it in a third of the cells that plain buffers take.
set hold_cells {HB*xp67_ASAP7_75t_L}

# The tree stage repairs hold on placement parasitics, and the reference register of the
# port budgets is chosen again whenever the constraints are read, which moved every input
# by about 17 ps in the trial (runs/clock-distribution.rst).
set hold_margin 15.0

# ECO
# Hold repair at the ECO may add up to 40% cells, since the top's inputs all need padding.
set eco_hold_buffer_percent 40
