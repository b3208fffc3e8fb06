Read latency 9: first full build
================================

Commit 394eeae (read latency 9, staging row read from the fire ports, the
tree stage's clock gate fix) was built with `make signoff SIGNOFF_ARGS=--record`
in a fresh clone beside the specification's locked limits, with an empty build
folder, from 10:23 to 14:55. The clone was pulled to commit 18f4fca at 10:33,
before any stage had read flow/eco.tcl (the ECO fix in runs/staging-read-build.rst,
Top ECO stop), so every ECO round of the build ran with it. No stage stamp was
edited. Both partitions give SIGNOFF PASS, and the top fails on two items of
its edge intake by 1.2 ps of setup and 0.4 ps of port skew.

========================  ============  ============  ================
figure                    ume_tile      ume_sched     ume_top
========================  ============  ============  ================
verdict                   SIGNOFF PASS  SIGNOFF PASS  SIGNOFF FAIL
checks passed             28            28            27
setup at SS, sign-off     +6.5 ps       +5.0 ps       -1.2 ps
hold at FF, sign-off      +9.7 ps       +1.0 ps       +13.9 ps
power                     75.1 mW       6.5 mW        315.9 mW
cells, final              25,469        52,369        16,696
read latency, all banks   9             9             9
========================  ============  ============  ================

Figures from runs/signoff.csv, which the run rewrote. The lock check passed at
every level, since the clone stood beside the locked limits.

Stage times in seconds, from each level's runtime.txt. The tile and the
scheduler were built side by side (4 and 11 threads, ECO 3 and 12), the top
after them in 8 threads:

=========  =====  =====  ====  =====  =====  ==========================  =====
level      synth  place  cts   grt    route  ECO rounds                  final
=========  =====  =====  ====  =====  =====  ==========================  =====
ume_tile   16     36     180   1,266  1,533  2,794, then 526 + 1,754     33
ume_sched  94     125    83    313    4,435  4,265, then 51               85
ume_top    3      106    132   132    973    933 + 903 + 982, then 14    24
=========  =====  =====  ====  =====  =====  ==========================  =====

The tile's second round and the top's first each stopped on DRT-1231 and were
run again by flow/eco_round.sh with the wires around the named register
cleared (tile: u_intake.g_side[1].data_q[198], once; top: lane_in_data[450]
and then u_spine0.u_operand_buffer.tail_data[133], twice). The top's second round found no violation on
its input extraction and kept the database.

The tree stage hung one clock gate on a leaf, as the fix intends::

  clock gates hung on a leaf after the tree: 1

and the tile's structure and equivalence checks pass, so no clock pin is
open in its final netlist.

Own checks
----------

make signoff's own checks gave floorplan, utilization and Vt PASS at every
level, SCAN PASS (4, 4 and 24 chains), XPROP PASS (1,520 samples of 11 control
outputs) and::

  THROUGHPUT PASS: every full-bank step after the first four took 64 cycles, 64.00 a step with lane tail 0

so the reversed-lane miss of release 1.0 is closed on RTL. make bus-plan and
make budgets ran to their end. make budgets finds every budget in force inside
its window in eight of the ten classes. For the minimum of the tile's lane
outputs and of the scheduler's edge inputs the window is empty (-76.1 to
-118.4 ps and 4.0 to -3.9 ps).
Flat timing fails in one of its four runs::

  FLAT func_SS whole setup -0.011 hold 0.018
  FLAT FAIL func_SS: negative slack in whole
  FLAT PASS func_FF
  FLAT PASS shift_SS
  FLAT PASS shift_FF

Every boundary class passes in every run. The closest hold at FF is top to
sched (+5 ps), then tile 1 to the spine (+11 ps). At SS the closest setup is
reset to sched (+116 ps). The failing paths of
the whole design are the top's own edge-intake inputs, edge_record[56] (-10.6 ps)
and edge_valid (-3.4 ps).

The top's misses
----------------

The top's sign-off run failed on two items::

  fail setup/func/SS: -0.00118 ns (at least 0), edge_record[56] to sched_edge_record[56]$_DFF_P_/D; 1 of 8897 endpoints miss, by 0.00118 ns in all
  fail port_skew/func/SS/clk: 0.059227 ns (at most 0.0588), u_edge_intake.u_record_buffer.tail_valid$_SDFF_PN0_/CLK at 0.554, mean 0.6132; 2 of 3509 port registers over

Both are in the north-east box's input capture group. Its registers are
clocked through u_edge_intake.u_record_buffer's head and tail gates at 554 to
566 ps at SS, while the port budgets' reference register
(u_edge_intake.u_record_buffer.tail_data[94]) is at 656 ps. The plan sets the
capture groups 32 ps ahead at SS. The tree stage measured the box's capture
gates at 660.8 ps at SS against an aim of 622.5 and could not remove a delay
buffer::

  top clock group top_clk_box_capture_gates pass 1: at 420.4 and 660.8 ps (FF, SS), aim 400.6 and 622.5, -1 delay buffers

and after the route that group's registers are 95 to 107 ps earlier than the
tree stage had measured. The setup path also carries four hold cells from the
tree stage's hold repair (hold3200, hold2996, hold3201 and hold2997, 327 ps at
SS), which the input's zero minimum delay against a reference register 90 ps
later did not need at sign-off. The flow's own extraction gave this path
+4.1 ps, against -1.2 ps at sign-off.

What sets the tree stage's figure for the gates, and whether the hold cells
were needed against the reference register of that stage, were not traced.
A fix would balance the port register groups on the routed extraction in the
top's ECO, as the tile's own ECO step does for its split leaves, and let the
top's ECO repair setup with a margin that covers the 5.3 ps between its
extraction and sign-off's. Neither was tried. The three items stand in
signoff/pending.

Mutants
-------

The tile's mutant check in this run left mutant 94 alive, since the workload
run's lane order no longer cost the mutant a cycle. The testbench now sends the
full-bank steps in the exact reverse (runs/mutants.rst). `signoff run
signoff/ume_tile.toml --only mutants,bench -j 3` on this build's views at
commit ab17c92 then passed both checks (bench 15 of 15, mutants 2 of 2, 290 s)
with survivors 20, 29, 30, 95, 105 and 107, and 94 caught.

Not done
--------

* No `signoff run --release` on this build, since the top fails. Release 1.0
  stays the last release, and `make handoff` was not run.
* The top's misses were not fixed, and the tile's DRT-1231 retry (about
  30 minutes) is still not explained.
* The CI run of commit ab17c92 (a clean clone, .ci/run with an empty HOME)
  exited 0.
