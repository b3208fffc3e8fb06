Tile clock groups
=================

The tile missed hold by 114 ps at FF in its intake, and 30 of its 782 port
registers stood more than 58.8 ps from the mean clock arrival
(runs/tile-signoff.rst). Two causes were found and mended in the tree stage.

Gates across the stacks
-----------------------

Synthesis gives each enable one clock gate. In the placed tile the side
registers' gates fed flops from x = 3 to 100 um, on both sides of the staging
stacks, and the intake gate from 1 to 78 um. Each gated tree crossed the
stacks below its gate, and the gate's own wire lengths were far from what
placement estimated. The worst groups, seen in the cts database of the last
pass::

  u_intake.g_side\[0\].u_side_gate.u_icg   n= 280  x=4.4..100.9   y=0.7..59.8
  u_pipeline.u_s3_gate.u_icg               n= 304  x=13.0..205.5  y=1.8..46.8

flow/clone_gates.tcl now copies every gate whose flops span more than 60 um
of half perimeter, splitting them at the widest gap along the longer side
(the stacks) and else at the median, down to 16 flops a copy. Each copy has
the gate's inputs and stands at the centre of its flops. In the tile 23 gates
got 74 copies in all. The crossing now lies on the ungated tree, which the
tree builder balances. On a fresh global route the latencies inside one group
then spread by 2.6 ps in the median group and 12.1 ps at most, against about
150 ps in the intake before.

Balance on global route parasitics
----------------------------------

The groups were balanced on placement parasitics, and their means moved apart
by up to 140 ps once globally routed (221.7 to 373.4 ps at FF). The tree stage
now also routes the design globally with the route stage's layers and
derating and balances the groups again on those parasitics, routing the new
delay buffers incrementally. A first version re-ran the whole global route
after each round. A second global route in one session starts from the first
one's usage and reads the gated groups 20 to 40 ps later, so that balance was
off by as much::

  group                                      first route   second route   placement
  u_intake.g_side\[0\].u_side_gate.u_icg     307.9          338.4          257.0
  u_intake.g_side\[0\].u_side_gate.u_icg_copy1  371.9       412.5          306.6

An attempt to balance in the route stage itself stopped the following
repair_design with EST-0104 (inconsistent parasitics state), so the balance
stays in the tree stage and the route stage reads a database that is already
balanced.

The top is not balanced this way. Its partitions' clock pins carry the
insertion delay of their views, which the groups do not count, and a trial
with the earlier views balanced the top's registers to 930 ps at FF, and hold
then missed by 528.8 ps at global route on the lane output registers
(fab_out0_data[107]), which capture from the tiles. The top keeps the
placement balance.

=============================================  ============  ============
tile, FF latency of the registers (fresh        min to max    mean
global route)                                   ps            ps
=============================================  ============  ============
gates as synthesized, placement balance        not measured  intake 100 to 150 ps late
copies, placement balance                      221.7-373.4   266.9
copies, balanced again, full re-route          306.1-451.7   348.8
copies, balanced again, incremental route      328.9-368.5   351.8
=============================================  ============  ============

The last row was measured with pin access run before the global route, as
the route stage does.

Result
------

The tile was taken through the tree, route and extraction stages with both
changes (4 threads; route 92 minutes, 0 violations). Its ECO repairs could not
be routed (runs/eco-route.rst), so the figures are those of the route stage.
`signoff run signoff/ume_tile.toml` on that layout::

  SIGNOFF FAIL ume_tile (not signed off): 24 passed; failed: electrical, record; open: slack, clocks

The record check failed only because the figures had moved from the recorded
ones. With the pending list updated to this layout's misses, a second run with
--record wrote them to runs/signoff.csv::

  SIGNOFF OPEN ume_tile (not signed off): 24 passed; open: slack, clocks, electrical

Gatesim on the final netlist passed all 24 items, with a read latency of 10 on
every bank, and the scan shift simulation passed all four chains
(make scan-sim, 1,349 cycles).

======================  ======================  ======================
item                    last pass               this pass
======================  ======================  ======================
setup, worst corner     +45.8 ps                +12.9 ps
hold, FF                -114.3 ps, 486 ends     -45.7 ps, 557 ends
hold, SS                not in the record       -58.2 ps, 297 ends
port skew, SS           102 ps, 30 of 782       95 ps, 84 of 782
clock slew, TT          122 ps, 8 pins          153 ps, 2 pins
slew over 320 ps, SS    22 pins                 82 pins
cell area               2,867.4 um2             3,207.9 um2
power                   70.7 mW                 73.1 mW
======================  ======================  ======================

Hold at FF now misses at the staging register files' write data, whose pins
need 50 ps of hold, and at SS and TT between the intake registers and the side
registers. The port registers that miss the skew limit at SS are the intake's,
95 ps early. The groups are balanced on their FF latency only, and at FF no
port register is over the limit. A likely cause, not yet checked, is that the
intake's delay rests more on wire than the other groups' and so scales
differently with the corner than the delay buffers do. Balancing on the mean
of the corners is the next change to try. The clock gate copies still
share their gate's tie cell for SE, and that tie net reached 378 ps of slew at
FF. Every copy needs its own tie cell.

Flat timing with this tile in the top of the last pass (make flat-timing,
runs/flat-timing.rst) gave the paths out of the tiles a hold slack of -39 to
-7 ps at FF, against -104 to -74 ps before.

Not run: the top was not rebuilt against this tile's views, so its own sign-off
figures are those of the last pass.

Balance on extracted parasitics
-------------------------------

Once routed and extracted, the groups of that layout spread from 281.7 to
358.8 ps at FF, although they had been balanced on global route parasitics.
The groups that had taken the most delay buffers came out the earliest (the
intake gate's second copy 281.7 ps), so each buffer of a chain gave less delay
once routed than global route had estimated. Its hold misses came from this
spread: the intake registers clocked at 276 ps launched into the staging
register files clocked at 341 ps, whose write pins need 50 ps of hold.

The ECO stage now balances the groups again on the extracted parasitics
before its repairs, by the same procedure (three passes, 228 more delay
buffers, about 14 ps each), with the new chain nets taken as wire-free. It
also moves registers that lie over 50 um from their leaf buffer to a buffer of
their own at their centre (6 leaves), since two lane registers at the west
edge hung on a leaf whose buffer stood 80 to 115 um away and broke the clock
slew limit. After the ECO's full route (runs/eco-route.rst), the clock
latencies of every register at FF on the final extraction, each the mean of
its early and late arrival as the port budgets take it:

==========================================  ==============  ========
tile, FF latency of the registers           min to max ps   mean ps
(extracted)
==========================================  ==============  ========
route stage (balanced on global route)      278.9-358.4     326.1
ECO stage (balanced on extraction)          342.0-423.2     352.4
==========================================  ==============  ========

The gated groups now lie from 343.2 to 363.4 ps. The registers above 370 ps
are exactly the 11 behind the new leaf buffers (405 to 423 ps): the buffer was
put at the far registers' centre, so its input wire, which the balance took as
wire-free, added 50 to 70 ps. lane_out_valid, one of them, is the tile's worst
port register at SS, 111 ps after the mean, and its output path misses setup
by 63 ps. The clock slew limit now passes. A leaf buffer placed beside the
original one, or a second balance on the routed result, is the next change.
