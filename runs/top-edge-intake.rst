Top edge intake: capture skew and hold padding
==============================================

The build of commit 18f4fca (runs/latency-9-build.rst) failed ume_top's
sign-off on two items of the north-east box, which takes the edge record from
the chip and hands it to the scheduler. Both were traced on that build's
routed database (its final.odb and final.spef) with the flow's own timer.

Causes
------

Port skew. The box's input capture registers hang off one group buffer,
top_clk_box_capture_registers, aimed 32 ps at SS before the scheduler's
registers (578.8 ps). The group's 11 registers lie 80 um by 90 um apart, so
the ECO's far-register rule moved five of them behind two new leaf buffers.
Those came out at 599 to 603 ps at SS, while the six left on the group's own
two leaves stood at 554 and 561 ps. The group met its aim on the mean, and
u_edge_intake.u_record_buffer.tail_valid stood 59.2 ps before the mean of the
port registers (limit 58.8):

==================================================  ======  ======
registers (leaf), mean clock arrival in ps          SS      FF
==================================================  ======  ======
tail_valid, sched_edge_valid (clkbuf_1_1__f)        554.0   356.8
core_ack, busy, dropped, tbl_req (clkbuf_1_0__f)    560.7   361.4
two synchronizers' first stages and outputs         601.9   384.2
(clkleaf_2)
sched_reset_n (clkleaf_1)                           599.3   387.0
mean of the top's registers                         613.2   380.9
==================================================  ======  ======

Setup. edge_record[56] reaches sched_edge_record[56] through four HB4 hold
cells and a buffer (393 ps at SS). The tree stage padded it on placement
parasitics, on which the box's capture gates stood at 660.8 ps at SS against
an aim of 622.5. After the route the scheduler branch's long hops came out
46 ps faster, the gates' registers stood at 606 to 612 ps, about at the
reference register of the port budgets, and the path kept 69.7 ps of hold
slack at FF. Its setup was +4.1 ps on the flow's extraction and -1.2 ps at
sign-off. edge_valid to edge_ready had the same shape (+11.8 and +6.5 ps).

Fix
---

flow/ume_top_eco.tcl, the top's own ECO step (commit c53e31c), runs after the
common repairs of each round:

- every leaf buffer's registers and every clock gate inside a top clock group
  that stand more than half a delay buffer before the group's aim at both
  corners get delay buffers of their own, to the aim;
- on each path short of 25 ps of setup at SS, each hold cell is taken one size
  down (HB4 to HB3 and so on) while the hold slack through it at FF stays at
  25 ps or more, and put back where it would not;
- setup is then repaired to a margin of 15 ps, which covers the 5.3 ps between
  the flow's extraction and sign-off's on the failing path, and hold is
  repaired as in the common step.

On the routed database of 18f4fca, with its own extraction and no estimate
for the new cells' nets, the first two steps gave (scratch runs of the steps
alone; the earliest and latest registers are taken over all of the top's own
registers, as the clocks check takes its port registers):

===============================================  ===========  ===========
figure (flow's timer)                            before       after
===============================================  ===========  ===========
setup, edge_record[56], SS                       +4.1 ps      +26.2 ps
setup, edge_valid to edge_ready, SS              +11.8 ps     +32.8 ps
earliest port register from the mean, SS         -59.2 ps     -36.8 ps
latest port register from the mean, SS           +47.0 ps     +47.0 ps
worst hold, FF                                   +13.9 ps     +14.4 ps
===============================================  ===========  ===========

Build
-----

The clone of the build of 18f4fca (runs/latency-9-build.rst) was pulled to
commit c53e31c and `make signoff SIGNOFF_ARGS=--record` was run in it again,
from 16:29 to 18:05. The new file is an input of the top's ECO stamp only, so
the top was built again from its ECO and every other stage and both
partitions were kept. Both partitions' sign-off runs were repeated.

The first round did the same as the scratch run on the route stage's
database::

  top clock leaf clkbuf_1_1__f_top_clk_box_capture_registers (top_clk_box_capture_registers, 2 registers): at 358.1 and 555.9 ps (FF, SS), aim 373.9 and 578.8, 1 delay buffers
  hold trim sched_edge_record[56]$_DFF_P_/D: setup 5.2 -> 27.3 ps at SS
  hold trim edge_ready$_SDFF_PN0_/D: setup 12.9 -> 33.9 ps at SS
  cells added, removed, moved or resized: 351

The other leaf of the group (core_ack and three more) stood within half a
delay buffer of the aim on the round's estimate, so it was left as it was. The
round stopped twice on DRT-1231, at the same two registers as in the build of
18f4fca (lane_in_data[450], then u_spine0.u_operand_buffer.tail_data[133]),
and routed with no violation on its third attempt (1,021, 1,092 and 1,155 s).
The second round found no violation on its input extraction and kept the
database.

================  ================  ================
ume_top           build of 18f4fca  build of c53e31c
================  ================  ================
setup, SS         -1.2 ps           +17.7 ps
hold, FF          +13.9 ps          +14.4 ps
port skew, worst  59.2 ps           46.9 ps
power             315.9 mW          315.9 mW
cells, final      16,696            16,697
================  ================  ================

Flat timing passes in all four runs (make flat-timing)::

  FLAT func_SS whole setup 0.007 hold 0.018
  FLAT func_FF whole setup 0.247 hold 0.003
  FLAT shift_SS whole setup 5.411 hold 0.018
  FLAT shift_FF whole setup 5.569 hold 0.003

The worst flat setup at func SS now lies inside the scheduler
(u_sched/arrive_rank[32] to g_bank[2].u_engine.g_remaining[1].keys[48],
+7.0 ps), and the closest boundary class is top to sched, hold +5 ps at FF.
ume_tile and ume_sched gave SIGNOFF PASS with 28 checks passed, with the
figures of the build of 18f4fca. The top's run gave SIGNOFF FAIL only because
nothing failed any longer under its two pending rows, which the tool asks to be
removed. With the rows removed (commit 1ff6e50), the top's sign-off was run
again with --record (Sign-off below). The own checks passed as before: Vt,
utilization and floorplan at every level, SCAN PASS (4, 4 and 24 chains), XPROP
PASS, THROUGHPUT PASS (64.00 a step with lane tail 0), bus plan and budgets
done. The budgets in force lie inside their windows in 8 of 10 classes, the
same two minimum windows as before being empty (tile lane out, sched edge in).

Sign-off
--------

With the pending rows removed, `signoff run --record signoff/ume_top.toml`
in the same clone at commit 1ff6e50 gave::

  SIGNOFF PASS ume_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's rows of runs/signoff.csv (setup_slack_ns 0.017729,
hold_slack_ns 0.014424, power_mw 315.885). The partitions' rows are those of
the make signoff run above.

Measured on the final database with the flow's timer, as in the scratch runs:
tail_valid and sched_edge_valid now stand at 578.2 ps at SS behind their new
delay buffer, edge_record[56] and edge_valid have +26.3 and +32.2 ps of setup,
and the earliest of the top's registers is core_ack at 52.6 ps before the mean
at SS (sign-off's worst port skew is 46.9 ps).

Not done: core_ack and the three registers on its leaf (560.7 ps at SS) are
left 18 ps before their group's aim, which the round's estimate put within
half a delay buffer of it. They are inside the limit. The cause of the DRT-1231 stops in the top's ECO route is not
known.

Release runs
------------

`signoff run --release -j 3` at commit 1ff6e50, from a clone beside the
specification's locked limits that reads the same build folder, each level
with a report folder of its own::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make handoff and make check-handoff in the build clone at the same commit
passed all 123 checks of the views.
