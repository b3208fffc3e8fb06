Top second pass
===============

The top was rebuilt by make from synthesis against the partitions' views of
this pass: the tile after its clock balance on extraction and full ECO route,
and the scheduler after its ECO (runs/eco-route.rst). It also carries the two
floorplan changes of the last pass that had been tried only in scratch, the
M7 straps on the tiles' centre lines (runs/top-ir.rst) and the tiles' scan
ports beyond the scheduler's ends.

Stages
------

=========================================  ========  ========  ========  =========
stage (8 threads)                          setup SS  hold SS   hold FF   cells
                                           ps        ps        ps
=========================================  ========  ========  ========  =========
tree (balance to 778.2 ps at FF on         -38.4     -240.4    -139.0    19,454
placement parasitics, 7,152 hold buffers,
stopped at its limit)
global route (no overflow)                 -6.9      -340.7    -276.0    19,460
route (21 minutes, 0 violations),          +77.9     -250.5    -201.6    19,460
extracted
=========================================  ========  ========  ========  =========

ECO
---

The ECO stage balanced the top's register groups on clk and the five
partitions against one target on the extracted parasitics, each partition
taken at its clock pin's arrival plus the mean of its view's clock tree path
arcs::

  top clock groups pass 0: 30 groups from 706.2 to 911.2 ps, 15.0 ps a buffer
  top clock groups pass 1: 30 groups from 873.8 to 914.3 ps, 13.1 ps a buffer
  top clock groups pass 2: 30 groups from 906.2 to 918.4 ps, 13.9 ps a buffer

Hold repair with the platform's hold cells then mended 3,405 of 3,600 missing
endpoints. The other 195, the edge record's inputs into the intake's second
register (u_edge_intake.u_record_buffer.tail_data), stayed at -72.2 ps, and
plain buffers could not mend them either, since each would break setup::

  0     | 0 | 0 | 0 | +0.0% | -184.520 | -230818.547 | u_spine0.u_operand_buffer.tail_data[270]$_DFF_P_/D
  final | 0 | 9 | 0 | +0.8% | -72.217  | -6650.175   | u_edge_intake.u_record_buffer.tail_data[59]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Legalizing the 7,188 new and changed cells moved them by 1.5 um on average
and 76.4 um at most, and raised their nets' length by 59%, because the spine
has little free room beside the lane registers. The full route that followed
did not converge::

  [INFO DRT-0199]   Number of violations = 44709.
      Completing 70% with 39900 violations.

against 3,993 after the route stage's first pass. It was stopped in its
second pass, and make ran the stage again without repairs, so the top's
layout is its route stage's. The Makefile now holds the top's ECO back
(eco_repair_ume_top = 0), so that a rebuild gives this layout too.

Cause
-----

The target of 911 ps at FF is set by the partitions: the tile's own
insertion (about 352 ps at FF) behind the top's tree to the tile pins. In the
first pass's top that tree reached the tile pins at 310 to 460 ps at FF,
through the root wire, five of the tree builder's delay buffers and two shared
levels, and it put 17 more delay buffers after the branch to a tile pin on the
way to the spine's registers. The port budgets count from the register nearest the mean
arrival, and with 5% derates the early reference and the late capture then
lie about a tenth of the latency apart, for hold and setup alike. At this
latency that leaves the edge record's inputs, with 640 ps of input delay and
a short path, no window at SS. Every input of the top pays the same share,
which is why it needs thousands of hold cells. Two changes would shorten the
latency: a top tree that feeds the partitions' pins from near its root, and
a lower insertion in the tile. The first also shortens the clock path that the
partitions share with the top's registers, so the paths across the partition
boundaries lose part of their reconvergence credit, and it has to be judged on
both kinds of path.

Sign-off run
------------

`signoff run signoff/ume_top.toml --record` on this layout (the route stage's,
with the partitions' second-pass views and GDS). Passed: lock, placement,
size, structure, design, grid, crossings, equivalence, parasitics, corners,
routing, rtl, macros, exceptions, constrained, sdc, power (311.8 mW), bench,
gatesim (read latency 10 on every bank), coverage, LVS, mutants, goals and
DRC (on 224 of the die's 1,116 windows, 48 minutes on 8 cores). The run
ended::

  SIGNOFF FAIL ume_top (not signed off): 24 passed; failed: ir, slack, electrical; open: clocks, levels

The pending list that it read was the first pass's. ir failed only on its
stale row, and slack and electrical on misses that the list did not yet name.
The list now names this layout's misses. The run was not repeated. levels is
open because the partitions' own runs are OPEN, not PASS. The static drop
passes with the M7 straps on the tiles' centre lines::

  VDD  Worstcase IR drop: 2.77e-03 V  Percentage drop : 0.40 %
  VSS  Worstcase IR drop: 2.64e-03 V  Percentage drop : 0.38 %

against 2.9% and 3.4% in the first pass. Setup passes in both modes (+10.9 ps
at SS), so the scan ports beyond the scheduler's ends removed the first
pass's -98.5 ps path.

=============  ==============================================================
check          miss
=============  ==============================================================
slack          hold -227 ps at SS on 2,698 endpoints (the tiles' return
               lanes into the spine) and -154 ps at FF on 2,837 (the lane
               inputs); output hold -83 ps at SS on 5 scan_out ports
clocks         port skew 90 ps at SS, 931 of 3,509 port registers over;
               clock slew 87 ps at TT on 16 pins (registers up to 79 um from
               the delay chain that drives their leaf)
electrical     31 pins over 320 ps of slew at FF (worst 337 ps, on a 134-pin
               spine net); scan_out[22] and [23] without a port buffer
=============  ==============================================================

The scan shift simulation passed all 24 chains of this netlist
(make scan-sim).
