Partition clock trees and scan chains
=====================================

The first runs of the new stages took the placed tile and scheduler through
scan stitching, the clock tree and timing repair at both corners. Eight runs of
the tile decided the structure. The scheduler was run with every change up to
the chain ends, and keeps the clock gates as the tree builder left them.

SRAM clock pins
---------------

The SRAM and register file clock pins are taken off the net before
clock_tree_synthesis and put back afterwards. In the first run the search for
the register tree followed only buffers named clk*, missed the buffer that
repair_clock_nets had put behind the port, and hung all 18 pins of the tile on
the port net::

    19  503.5 3299.4 1539.4 1539.4 ^ clk (in)
                            -1040.6   slack (VIOLATED)

With every buffer followed, the second run put each pin on the leaf net
nearest to it. One leaf buffer then drove 14 loads and 282 fF, and the clock
reached a register file 245 ps after its leaf::

    14  282.3  199.7   58.0  169.0 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
               549.6  245.2  414.2 ^ u_intake.g_data_file[0].u_file.u_macro/wclk (fakeregfile_128x64)
                             -186.5   slack (VIOLATED)

The slow edge also delayed the output clock gate on that leaf, and hold repair
stopped at its buffer limit (RSZ-0060, 7,793 buffers). Each macro now gets a
BUFx8 of its own, driven from the net above the nearest leaf buffer, so it sees
the latency of the leaf level and loads no leaf.

Scan chains and hold
--------------------

The chains were first ordered along a serpentine of 10 um bands, and hold was
repaired with a margin of 20 ps. Every SI link then needed a buffer, since
a link without skew has only clock-to-output (about 30 ps at FF) against 10 ps
of uncertainty, the hold time and the margin. Links between two gated branches
also saw their skew, and the run stopped again at RSZ-0060 with 4,522
endpoints failing by up to 81 ps. The stitch now keeps the flops behind one
clock gate together, orders the groups by their centres, and the hold margin
is 5 ps.

That run met hold but missed setup at two scan outputs by 54 ps, because both
chains ended on flops about 200 um from the east edge::

    400.618  132.617  709.726 v scan_out[3] (out)
                                -54.215   slack (VIOLATED)

The top times scan_out in functional mode too, so each chain now ends on its
flop nearest to its scan_out pin.

=====================================  ========  =======  =======  ============
tile run                               setup ps  hold ps  cells    hold buffers
=====================================  ========  =======  =======  ============
SRAM pins on the port net              -1040     (stopped)
SRAM pins on the nearest leaf          (stopped) -186 before repair  7,793
own macro buffer, margin 20            (stopped) -81 before repair   7,695
chains by clock gate, margin 5         -54.2     5.0      17,823   2,806
chain ends beside scan_out             29.9      5.0      17,832   2,811
=====================================  ========  =======  =======  ============

=====================================  ========  =======  =======  ============
scheduler run                          setup ps  hold ps  cells    hold buffers
=====================================  ========  =======  =======  ============
chains by clock gate, margin 5         12.3      5.1      52,271   342
chain ends beside scan_out             16.4      5.1      52,270   342
=====================================  ========  =======  =======  ============

Setup is at SS and hold at FF, both with placement parasitics after the tree
and repair, with a setup margin of 15 ps and a hold margin of 5 ps. A slack
marked "before repair" is the worst endpoint at the start of hold repair.

Gated groups and hold buffers
-----------------------------

The tree builder balances each gated branch on its own. In the tile the
clock gates' groups came out up to about 60 ps apart at FF, and the lane
inputs, whose minimum delay is 0 against the register nearest the mean
arrival, needed hold buffers wherever their registers were late::

  212.1 ^ g_column[1].u_column.pending_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  269.5 ^ u_intake.intake_data[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tile and the top now delay each clock gate, each leaf buffer of the free
tree and each macro's clock buffer by whole BUFx4 stages until the mean
latency of its registers is within a few ps of the latest group. This was
first done at SS and then at FF, where hold is judged. Neither changed the
number of hold buffers much, because most of them serve the macros' inputs,
which need 50 ps of hold: of 2,439 hold buffers in the last tile run, 1,345
drive the next hold buffer, about 200 drive register file and SRAM data pins,
306 drive D pins and 42 drive SI pins.

=====================================  ========  =======  =======  ============
tile run                               setup ps  hold ps  cells    hold buffers
=====================================  ========  =======  =======  ============
groups balanced at SS (73 buffers)     23.1      4.6      17,458   2,365
and the free tree's leaves (86)        30.3      4.6      17,476   2,369
balanced at FF (125 buffers)           23.5      3.5      17,584   2,439
=====================================  ========  =======  =======  ============

Reset tree of the scheduler
---------------------------

The reset chain that repair_design had built in the scheduler (20 buffers) is
replaced before the clock tree by a tree of clusters of at most 16 loads, each
buffer at the centre of its loads. It has two levels behind the port buffer.
The tile's reset had two buffers and now has one level.

The tile's tree has a mean insertion delay of about 400 ps at SS. Its clock
gates are reached about 200 ps before their registers, which costs the
enables of the gates that much, and repair_timing recovered the scheduler's
gate enables from -222 ps to a positive slack.
