Setup repair with SLVT cells
============================

On LVT cells alone the scheduler could not keep the setup margin that its
detailed route takes away. In the fifth build (commit 9d0f87c) its global
route stage repaired 221 endpoints with a margin of 25 ps and stopped at
-1.0 ps at SS on its estimate, where the fourth pass's route had lost another
13.4 ps on extraction (-15.6 ps). Each ECO round of the scheduler then
repaired on its estimate, routed every net again in about 90 minutes, and
lost 15 to 30 ps of what it had repaired. The worst paths are the pick
engines' clock gate enables and the fresh and remaining registers, the
single-cycle pick that the requirements name as a risk.

Setup repair in the scheduler may now choose SLVT cells (commit 2855d25).
The level lists the flavour in repair_vts; its LEF and Liberty are read at
every stage from the floorplan on, so that the database holds the SLVT
masters, and the cells stay barred (set_dont_use) except inside
repair_setup, so placement, the clock tree, repair_design and hold repair
keep to LVT. The tile and the top are unchanged. The SLVT share of each
finished layout is checked by scripts/check_vt.tcl in make checks.

Results
-------

Built by `make signoff` from an empty build folder, the scheduler in 11
threads beside the tile's 4, on a machine that ran nothing else but short
single-thread probes and a testbench helper of two threads.

===================  ======================  ======================
scheduler stage      LVT only                SLVT in setup repair
===================  ======================  ======================
cts                  +16.4 / +10.6 / +4.6    +16.4 / +10.6 / +4.6
grt, repair          221 endpoints, 126      318 endpoints, 181
                     buffers, 84 sized       buffers, 23 sized up,
                                             157 Vt swaps
grt                  -1.0 / +13.6 / +2.5     +15.4 / +10.7 / +2.0
route, extracted     -15.6 / +4.4 / -1.2     +8.9 / -1.5 / +2.2
===================  ======================  ======================

Slack in ps: setup at SS / hold at SS / hold at FF, from each stage's
metrics. LVT only: cts and grt from the fifth build (commit 9d0f87c), route
from the fourth pass (commit f64d084, 8 threads). The clock tree stage's
repair made 4 Vt swaps and left the same figures. The routed scheduler holds
138 SLVT cells of 54,412 (0.3%; the limit is 32%)::

  PASS ume_sched: SLVT 138 of 54412 cells, 0.3% (limit 32%)

Its detailed route had 22,565 violations after the first pass, 4,061 after
the second and none at the end, in 5,674 s (8,567 s in 8 threads in the
fourth pass). The one hold miss at SS is a scan input that feeds the first
register of a chain directly::

  u_table.g_slot_bank[1].g_slot[63].edge_bit$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  384.82  383.33   -1.50 (VIOLATED)

ECO rounds with Vt swaps
------------------------

A Vt swap keeps the cell's footprint and pins, so its wires and the
extraction stay valid. An ECO round of a level that routes every net again
(the scheduler) now first tries Vt swaps alone on its routed database when
setup is its only miss, and keeps every wire where they clear each miss
(commit c9aa2a0). Before that change was run on the scheduler, it was run on
a copy of the tile's routed database with the repair flavour listed: the step
ran through, and the swap move found no candidate, because that database had
been floorplanned without the SLVT masters. The scheduler's first round did
not take the step, since its miss is the hold miss above. It made 146 changes,
routed every net again (22,338 violations after the first pass, none after
the ninth) and took 5,411 s. On its own extraction every miss was cleared, so
the second round kept it as it was in 57 s::

  eco round on eco1: no violation, kept as it is

=================  =========  ========  =========  ========  ======
scheduler          setup SS   hold SS   setup FF   hold FF   cells
=================  =========  ========  =========  ========  ======
route, extracted   +8.9       -1.5      +143.2     +2.2      52,524
ECO round 1        +10.5      +20.7     +144.9     +1.3      52,597
=================  =========  ========  =========  ========  ======

The final stage first stopped in filler placement, because the placer fills
beside an SLVT cell with SLVT cells only::

  [ERROR DPL-0050] No fillers found for SLVTN.

It now takes the filler and decap cells of every flavour in the layout
(commit 70f634c), and placed 58,883 fillers, 211 of them SLVT. The finished
scheduler has 201 SLVT cells of 52,597 logic cells (0.4%).

Stage times
-----------

Wall times in seconds, from each level's runtime record. The tile's rounds
each stopped once on DRT-1231 (round 1 at u_intake.staged[14]/SI, round 2 at
g_column[0].u_column.merge_mask[18]/SE, as in the fourth pass) and were run
again with the wires around that cell cleared; both attempts are counted.

=========  =====  =====  ===  =====  =====  =============  ===========  =====
level      synth  place  cts  grt    route  ECO round 1    ECO round 2  final
=========  =====  =====  ===  =====  =====  =============  ===========  =====
ume_tile   25     50     212  1,738  1,756  2,455 + 2,999  786 + 3,003  41
ume_sched  136    184    120  538    5,674  5,411          57           86
=========  =====  =====  ===  =====  =====  =============  ===========  =====

The tile repeats the fifth build's figures at every stage through its route
(grt -19.3 ps, route extraction -48.6 ps at SS), and its final layout meets
setup (+36.4 ps at SS) and hold (+4.4 ps at FF) on the flow's own
extraction, as its layout of commit 65a0137 did.

Sign-off
--------

`make signoff` stopped at the scheduler's final stage (the DPL-0050 above).
With the fix, each partition was finished by its own make target (gds and
abstract) and run by `signoff run -j 5 --record`, side by side, from the
repository at commit 70f634c with its testbench (the workload run with
the full-bank steps)::

  SIGNOFF PASS ume_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ========  ========  =======  ===========  ========
level      setup SS  hold FF   power    cell area    run time
=========  ========  ========  =======  ===========  ========
ume_tile   +36.4 ps  +4.4 ps   74.6 mW  3,540.6 um2  770 s
ume_sched  +10.5 ps  +1.3 ps   6.5 mW   7,648.8 um2  1,224 s
=========  ========  ========  =======  ===========  ========

Both runs' DRC covered sampled windows (the tile's 40 of 200, the scheduler's 36 of 150). The top
was then started against these partitions' views and had not been signed off
when this record was written, so the top's levels check and flat timing are
still open.

Top and flat timing
-------------------

The top was built by `make gds-ume_top` against the views of these
partitions, with its flow unchanged (8 threads), and signed off with
`signoff run -j 8 --record`. Flat timing ran on the three final layouts.

================  =========  ========  =========  ========  ======
ume_top stage     setup SS   hold SS   setup FF   hold FF   cells
================  =========  ========  =========  ========  ======
cts               +38.4      +39.6     +267.3     +12.7     16,263
grt               -25.6      +28.5     +114.3     +7.6      16,272
route, extracted  -14.4      +33.2     +231.1     +6.9      16,272
ECO round 1       +52.6      +24.4     +271.0     +11.9     16,572
================  =========  ========  =========  ========  ======

The ECO's first round changed 300 cells and routed 1,732 nets again
incrementally to no violation (1,030 s); the second round kept it. Stage
times (s): place 97, cts 148, grt 157, route 998, ECO 1,030 and 16, final 26.

`make flat-timing` passed in all four runs::

  FLAT func_SS whole setup 0.014 hold 0.009
  FLAT func_FF whole setup 0.261 hold 0.003
  FLAT shift_SS whole setup 5.386 hold 0.009
  FLAT shift_FF whole setup 5.573 hold 0.003

The closest boundary class is tile 1 to the spine, hold +9 ps at SS and +6 ps
at FF in both modes. The worst hold of the whole, +3 ps at FF, is on a path of
no listed boundary class, and was not read further. Every class meets setup and hold at SS and FF in both
modes (``build/checks/flat/*.log``).

The top's `signoff run -j 8 --record` (1,704 s, most of it DRC on 224 of the
die's 1,116 windows) passed 28 checks and failed one, on its pending row::

  fail pending/*: nothing fails under the pending row ume_top:levels: remove the row
  SIGNOFF FAIL ume_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +51.1 ps at SS, hold +11.9 ps at FF, 313.9 mW, 20,040
timed endpoints. The row was removed, and `signoff run --only levels` then
passed (SIGNOFF PARTIAL, levels 2 of 2). The full run was not repeated, so
no run of record gives the top SIGNOFF PASS.

Own checks on these layouts (`make -k checks scan-sim xprop bus-plan
budgets`): scan shift passes on every chain (tile 4, scheduler 4, top 24),
four-state simulation passes (1,520 samples of 11 outputs), the bus plan and
budgets were written, and the Vt, utilization and floorplan checks pass
except the top's floorplan check::

  FAIL ume_top: 15509 cells inside the 1.0 um keep-out of a macro
