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
got 74 copies in all. The crossing now lies on the ungated tree, which the tree builder
balances. On a fresh global route the latencies inside one group then spread
by 1 to 6 ps, against about 150 ps in the intake before.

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
with the earlier views put the top's registers at 930 ps at FF and its lane
output registers 529 ps after the tiles' outputs (hold -528.8 ps at global
route). The top keeps the placement balance.

=============================================  ============  ============
tile, FF latency of the registers (fresh        min to max    mean
global route)                                   ps            ps
=============================================  ============  ============
gates as synthesized, placement balance        see the pass  intake 100 to 150 ps late
copies, placement balance                      221.7-373.4   266.9
copies, balanced again, full re-route          306.1-451.7   348.8
copies, balanced again, incremental route      328.9-368.5   351.8
=============================================  ============  ============

The last row was measured with pin access run before the global route, as
the route stage does.
