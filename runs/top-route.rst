Top clock tree and route
========================

The top was placed, given its tree and routed against the routed partitions'
views (tile and scheduler abstracts written one corner a session from their
final databases). Its stages were run as the Makefile's commands directly,
for the reason given in the tile's sign-off record. A trial on the first routed tile's views found two faults in
the tree stage before the flow's own run.

Reference register
------------------

The trial's tree stage failed hold by 547 ps at the lane registers before
repair, and repair stopped at its limit of 7,130 buffers::

  0 |  0 |  0 | 0 | +0.0% | -546.878 | -728304.312 | lane_in_data[531]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

The port budgets count from the register nearest the mean clock arrival,
chosen when the SDC is read. The tree stage read it before the gated groups
were balanced, and the balancing added about 500 ps to most groups but not to
that register. The constraints are now read again after the balancing, and
the worst miss before repair fell to 113 ps, at the return registers of the
spine.

Shared leaves
-------------

At the top a leaf of the free tree also drives clock gates, so a delay put in
front of the leaf delayed those gated groups as well, and the spine's head
group ended 300 ps later than its target. The balancing now moves only the
leaf's own registers behind the delay buffers at the top.

Tile spread
-----------

The remaining hold misses are at the return registers (fab_out<b>_data),
which capture the tile's lane_out registers::

  u_tile2/clk                      283.4
  u_tile2/lane_out_data[173]       552.0   (the tile's clock to output arc, 268.7)
  fab_out2_data[173]$_DFF_P_/CLK   686.8
  slack                            -105.5

The tree builder matches the top's registers to the tile's clock insertion,
but the tile's own clock tree path runs from 191 to 340 ps at FF
(runs/tile-signoff.rst), and its lane_out registers sit at the early end.
Hold repair in the tree stage added 7,106 buffers, reached its limit and left
-105 ps at FF. Repair in the later stages was turned off for the top, since
more buffers on these paths would only crowd the spine while the cause is in
the tile.

The asynchronous reset paths also missed their one-period bound by 260 ps at
global route: their input delay counted from the reference register, whose
latency over a nanosecond at SS the max delay's -ignore_clock_latency does not
remove. They now count from the clock edge.

The setup figure at global route is the reset path above, timed before the
constraint was mended.

==============================  =========  ==========  ========
top run                         setup ps   hold ps FF  overflow
==============================  =========  ==========  ========
trial, before repair            (none)     -546.9
tree stage                      -13.0      -105.5
global route stage              -260.2     -201.0      0
routed, extracted               -110.2     -132.8      0
==============================  =========  ==========  ========

Route
-----

Detailed routing of the top ended with no violation after 21 minutes on eight
threads (4,497, 370, 8 and 0 violations after its passes). The top then went
to its final stage with the net renaming alone, like the partitions. Its
extracted setup miss of 110 ps at SS is one path from the scan_in[8] port into
tile 2's scan input, which functional mode times through the tile's view.

Sign-off run
------------

The top's first full `signoff run` (the routed top of this record, the
partitions' final views and GDS, configuration of commit ca7c2b3) passed
lock, placement, size, structure, design, grid, equivalence, parasitics,
electrical, crossings, corners, rtl, constrained, exceptions, sdc, macros,
routing, bench, LVS, DRC, coverage, gatesim and mutants. All 48 gate-level runs of
the top's final netlist printed a read latency of 10 on every bank. It failed:

=======  ==============================================================
check    miss
=======  ==============================================================
slack    hold -144 ps at FF on 3,005 endpoints (fabric inputs into the
         spine), setup -98.5 ps on the scan_in[8] path into tile 2,
         output hold -57 ps on 6 scan_out ports
clocks   port skew 91 ps against 58.8 (up to 605 of 3,509 port
         registers), clock slew 86 ps at TT on 11 pins
power    the workload ran ctl_clk at 2.5 ns, against 10 ns in the
         functional mode, so the power and IR checks could not run
=======  ==============================================================

The power entry now names the workload at the 10 ns control clock and its
sustained window. With it, `--only power,ir` gave 299 mW and a static drop of
2.9% on VDD and 3.4% on VSS at tile 3, against the top's 1%::

  fail drop/VDD: 2.8971 % (at most 1), 20.3 mV at u_tile3 (135.126, 265.197)
  fail drop/VSS: 3.3531 % (at most 1), 23.5 mV at u_tile3 (135.126, 264.813)

DRC passed on the 224 windows that the deck drew of the die's 1,116 (78
minutes), and the run ended::

  SIGNOFF FAIL ume_top (not signed off): 24 passed; failed: power, ir, slack,
  clocks, levels

The levels check fails because the tile's own run failed and because no run
of the scheduler's own was found for its GDS.
