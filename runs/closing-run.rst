Closing run
===========

`make signoff SIGNOFF_ARGS=--record` ran in a fresh clone of the repository at
commit 4574304 with an empty build folder, from 23:34 to 04:52 (19,060 s of wall
time). Nothing was run or edited by hand in that clone. At 23:36, while the
partitions were being synthesized, it was brought to commit 87079a3 by git
pull. That commit changes only the keep-out part of scripts/check_floorplan.tcl,
which make reads in its final own checks, and records (runs/own-checks.rst,
Keep-out check). The flow of both commits is that of commit 70f634c.

The threads are those that the Makefile pins: tile 4, scheduler 11 and top 8
(ECO rounds 3, 12 and 8), and 3 for each partition's sign-off run beside the
top's build. Other work
shared the machine at times (a CI run and two release runs of the
partitions, Release runs below), so the stage times are upper bounds.

Stage times
-----------

=========  ======  ======  ======
stage      tile    sched   top
=========  ======  ======  ======
synth      16      94      3
place      35      135     135
cts        166     98      148
grt        2,146   477     143
route      2,248   6,136   1,005
ECO 1      2,429   4,751   1,346
           +2,785
ECO 2      707     56      23
           +2,758
final      38      81      35
=========  ======  ======  ======

Times are in seconds from each level's runtime.txt. Scan, floorplan, power
grid, stitch, extraction and abstract stages took under a minute each. The
tile's two ECO rounds each stopped once on DRT-1231, as in every build of
this flow, and passed on their retry with the wires around the named pin
cleared::

  [ERROR DRT-1231] Pin u_intake.staged\[14\]$_SDFF_PP0_/SI does not have access point
  [ERROR DRT-1231] Pin g_column\[0\].u_column.merge_mask\[18\]$_DFF_P_/SE does not have access point

Repeatability
-------------

The run repeats the build of commit 70f634c (runs/repair-vt.rst), which was
made by stages over two sessions, exactly. The final DEF, the final netlist
and the abstracts' LEF and Liberty views of ume_tile and ume_sched are
byte-identical to that build's, and so are the top's final DEF and netlist
and the tile's tree and route databases. The SPEF files differ only in their
date line. The scheduler's databases and the GDS files differ in bytes but
not in any figure that a stage reports.

==========  =========  ========  =========  ========  ======
level       setup SS   hold SS   setup FF   hold FF   cells
==========  =========  ========  =========  ========  ======
ume_tile    +36.4      +11.3     +132.0     +4.4      26,325
ume_sched   +10.5      +20.7     +144.9     +1.3      52,597
ume_top     +52.6      +24.4     +271.0     +11.9     16,572
==========  =========  ========  =========  ========  ======

Slack in ps from each level's final.metrics.

Sign-off
--------

The partitions' runs went beside the top's build, on 3 cores each, and the
top's after them on all cores::

  SIGNOFF PASS ume_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stands outside the folder that holds the specification's locked
limits, so lock had nothing to compare there. It passes in CI and in the
release runs below. With --record the runs wrote runs/signoff.csv again, and
it came out equal to the file of the build of commit 70f634c.

==========  ========  ========  ========  =========  ============
level       setup SS  hold FF   power     endpoints  run ended
==========  ========  ========  ========  =========  ============
ume_tile    +36.4     +4.4      74.6 mW   20,768     03:40
ume_sched   +10.5     +1.3      6.5 mW    32,046     03:52
ume_top     +51.1     +11.9     313.9 mW  20,040     04:29
==========  ========  ========  ========  =========  ============

Slack in ps over both modes and every corner. The top's levels check passed
on both partitions' runs.

Own checks
----------

make then ran its own checks on the final layouts (`make -k checks scan-sim
xprop throughput-reverse flat-timing bus-plan budgets`). All passed but
throughput-reverse, so make ended with an error, as it must while that miss
stands::

  THROUGHPUT FAIL: 8 full-bank steps took more than 64 cycles (longest 65), 64.50 cycles a step with lane tail 0, see build/checks/throughput/lane_tail_0.log
  make[1]: *** [mk/checks.mk:42: throughput-reverse] Error 1

======================  ==============================================================
check                   result
======================  ==============================================================
floorplan and Vt        PASS at every level, keep-outs included; SLVT 0% in the tile
                        and the top, 201 of 52,597 cells (0.4%) in the scheduler
scan-sim                SCAN PASS, tile 4, scheduler 4 and top 24 chains
xprop                   XPROP PASS, 1,520 samples of 11 control outputs
throughput-reverse      FAIL, 64.50 cycles a step (listed in signoff/pending)
flat-timing             FLAT PASS in func and shift at SS and FF; whole setup +14 ps
                        at SS, hold +9 ps at SS and +3 ps at FF; tile 1 to the spine
                        the closest class, hold +9 ps at SS and +6 ps at FF
bus-plan                BUS PLAN DONE, equal to the table of doc/bus_plan.rst
budgets                 BUDGETS DONE, equal to the table of doc/floorplan.rst (Final
                        layouts)
======================  ==============================================================

Release runs
------------

`signoff run --release` was run on each level after the closing run, from
clones of the repository at commit 22e9881 placed beside the specification's
locked limits, so that lock compared them, each with a report folder of its
own::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The scheduler's and the top's runs read the closing run's build folder. The
tile's ran at 03:03, before the closing run had finished the tile, on the
build of commit 70f634c (runs/repair-vt.rst), whose final DEF, netlist, LEF
and Liberty views of the tile are byte-identical to the closing run's.
