Fourth pass: partitions with the derived budgets
================================================

The partitions were rebuilt from synthesis by make, in a clean clone of the
repository with an empty build folder, against the budgets that flat timing of
the third pass gave (runs/partition-budgets.rst). The clone was brought to each
later commit with git pull, and make redid the stages whose inputs had changed;
no stage stamp was edited. Threads as the Makefile pins them: tile 4 (ECO 6),
scheduler 8.

Tile
----

First build, commit e24d6ea (lane outputs at the outside's bound, -100 ps):
placed, tree built (29 gates copied into 330 copies with the new reach of
40 um), then its global route stage stopped by hand after 68 minutes in its
incremental global route (runs/partition-budgets.rst).

Second build, commit 64c190e (lane outputs at the tile's own bound, -45 ps),
from placement:

==========  =========  ========  =========  ========  ======  ========  =====
stage       setup SS   hold SS   setup FF   hold FF   cells   area um2  util
==========  =========  ========  =========  ========  ======  ========  =====
place       +195                            +13       14,197  2,599.3   57.1
cts         +54.6      -76.6     +137.0     -41.7     15,888  2,732.1   57.9
grt         -19.3      -2.2      +123.2     -32.6     24,704  3,385.5   61.8
route, ext  -48.6      -3.8      +136.0     -33.5     24,704  3,385.5   61.8
eco         -0.6       +9.1      +131.8     -0.4      26,098  3,516.8   62.5
==========  =========  ========  =========  ========  ======  ========  =====

Slack in ps from each stage's metrics (place: its setup and hold summary).
Stage times: place 45 s, cts 184 s, grt 1,754 s, route 1,648 s, extract 8 s,
ECO 1,418 s, final 43 s.

- The global route stage's hold repair at the tile's margin of 17 ps found
  5,047 endpoints and took 1,109 hold buffers (RSZ-0032), leaving scan inputs
  28.7 ps short (RSZ-0064); legalization then added 5% of wire length.
- The ECO (one round, as the stage then was): 2 clock leaves split, 139 slew
  violations repaired with 96 buffers, 1 setup endpoint, 600 hold endpoints
  with 650 hold buffers, no endpoint left for the delay cells under 10 ps on
  its estimate, 1,429 cells changed, 8,149 nets routed again incrementally to
  0 violations, with no DRT-1231.

signoff run on that layout (-j 4, 861 s):
SIGNOFF FAIL, 24 passed; failed slack and clocks, electrical open.

- slack: setup -0.6 ps at SS on 1 endpoint (g_side[1].valid_q to the write
  data of a staging register file); hold -0.35 ps at FF on 1 endpoint
  (scan_in[3] to g_side[0].data_q[195]/SI); in shift mode 11 endpoints missed
  hold by up to 0.9 ps on fire and configuration inputs (cfg_word[3]), which
  the shift constraints still held to a minimum delay of 0 where the
  functional ones give 15 ps.
- clocks: the clock slew limit, missed at TT on 77 pins in the third pass,
  passes (so its pending row failed as stale). Port skew failed: 9 of 783 port
  registers over 58.8 ps at SS, the worst staged_parity at 97 ps after the
  mean. The ECO had moved the leaf buffer of those east port registers, which
  stood 87 um away, to their centre, which put the long wire on its parent net.
- electrical: 24 pins over the slew limit at SS, the worst at a hold buffer's
  input (hold7013/A, 489 ps), 7 at TT, 11 at FF.

Changed from these (commit 5df3926): the ECO runs in two rounds, the second on
the first's own extraction, and repairs slew again after its hold cells; a
leaf whose every register is far gets a buffer at their centre instead of
being moved; the shift constraints keep the functional ports' minimum budgets.
The tile's ECO was run again with them.

Scheduler
---------

Built from synthesis at commit f64d084 (the later commits changed no input of
its stages before the ECO):

==========  =========  ========  =========  ========  ======  ========  =====
stage       setup SS   hold SS   setup FF   hold FF   cells   area um2  util
==========  =========  ========  =========  ========  ======  ========  =====
place       +43                             +22       50,209  7,252.4   56.0
cts         +16.4      +10.6     +131.8     +4.6      52,223  7,612.3   58.7
grt         -2.2       +13.6     +132.8     +2.5      52,459  7,633.6   58.8
route, ext  -15.6      +4.4      +130.4     -1.2      52,459  7,633.6   58.8
==========  =========  ========  =========  ========  ======  ========  =====

Stage times: place 214 s, cts 115 s, grt 484 s, route 8,567 s (143 min; 22,490
violations after the router's first pass, 0 after its fifth).

Its first ECO (one round) repaired 35 slew nets with 54 buffers, 52 setup
endpoints (2 buffers, 10 cells sized up), 16 hold endpoints with 16 hold
buffers and 3 more cells, 85 cells in all, and routed 632 nets incrementally.
The router stopped on DRT-1231 at the D pin of
g_bank[0].u_engine.slot_tag[37]: none of that register's nets was among the
changed ones, and no cell within 2 um of it along its row and in the rows
beside it had moved or been added (compared between the route stage's
database and the ECO's database just before its route, rebuilt in a scratch
run of the same ECO).
The stage then routed every net again from its guides; that full route was
stopped by hand in its second pass, once the ECO had been changed, since make
would run the stage again anyway. The ECO now clears the wires around a pin
that the router names and routes incrementally again, three times at most,
before it routes every net.

ECO of commit 5df3926 and after
-------------------------------

Run at 5df3926, both partitions' ECO rounds stopped at once on a Tcl error (the
parasitics procedure read the round's input name, which it had not declared
global), and make, which then ran each round again without repairs, kept the
routed databases unrepaired and went on to their final stages. Fixed in
4b933a4; make now runs a round again without repairs only when the router
stopped it (30be8ae).

Tile, ECO at 4b933a4:

- Round 1 (route stage's extraction): 139 slew violations, 600 hold endpoints
  (650 hold buffers), the delay cells found no endpoint under 10 ps, slew
  repaired again after the hold cells (29 nets), 1,431 cells changed, 8,161
  nets routed incrementally to 0 violations, with no DRT-1231; 1,308 s.
- Its own extraction, read by round 2: setup +6.5 ps at SS, hold +1.2 ps at FF
  (the first fourth-pass layout had -0.6 and -0.35), and slew or capacitance
  violations still counted, so round 2 repaired: 1 setup endpoint, 391 hold
  endpoints under the margin of 10 ps, 31 slew violations, 759 cells, 5,146
  nets. Its incremental route stopped on DRT-1231 at the SI pin of
  g_column[1].u_column.merged_q[6]; at 4b933a4 the retry could not read the
  pin from the log, so every net was routed again from its guides, and that
  route ended after 64 passes with 351 violations (71 shorts, 102 metal
  spacing, 119 end-of-line keep-out and others, eco_drc.rpt), where the third
  pass's full ECO route had ended clean. The stage took 2,381 s. On the flow's
  final extraction that layout meets setup (+18.6 ps at SS) and hold (+7.0 ps
  at FF), 26,850 cells, 62.9% utilization, but it is not routed clean, and it
  was not put through sign-off. The ECO has changed since (the retry reads the
  router's messages), so make runs the tile's ECO again.

Scheduler, ECO at 1aad405 (run in a second clean clone at that commit on the
same build folder): round 1 made the same 85 changes and its incremental route
stopped on DRT-1231 at the same D pin of g_bank[0].u_engine.slot_tag[37]. The
ECO cleared the wires of the 80 nets of that register and of the cells within
1 um of it and routed again, and the router passed that pin (0 violations at
20% of its first pass, 3,100 at 30%); it had not ended when this record was
written. At 4b933a4 the same retry had not found the pin, because the log file
is not yet written when the router stops; the ECO now takes the router's
messages as they go.

ECO of commits 6807c9f to 0680cab
---------------------------------

The ECO was run again by `make signoff` in the clean clone, brought to each
commit by git pull. Each change below stopped the run, and make redid the
ECO stage, whose inputs had changed.

Tile at 6807c9f (two rounds, in-session retry):

- Round 1 repeated the run of 4b933a4 exactly: 1,431 cells, 8,161 nets,
  incremental route clean (12,005 violations after the first pass, 0 after
  the seventh).
- Round 2 balanced the clock groups again and followed one late group: the
  target rose from 453.3 ps to 488.7 ps at SS (295.7 to 302.1 ps at FF),
  3 delay cells came off and 340 went in (1,804 to 2,144), after which hold
  repair found 391 endpoints under its margin. Its route stopped on DRT-1231
  at g_column[1].u_column.merged_q[6]/SI; the retry in the same session
  cleared the wires of 96 nets around it and then stood at 351 violations
  from the sixth pass to the 64th, the count that the full route of 4b933a4
  had ended with. The violations lay all over the tile, 113 of them against
  the supply nets' vias on M3 and M4::

    Lef58EolKeepOut M2 75, Metal Spacing M3 70, Short M2 30, Lef58EolKeepOut M3 22,
    Short M3 16, Metal Spacing M2 15, Recheck M2 15, Short M4 11, ...

- That tile's sign-off was not run. The second round now leaves the clock
  groups as the first round balanced them (0cfc5e3).

Tile at 0cfc5e3 (round 2 without balance, retry in a new session):

- Round 2 repaired 38 slew violations (10 buffers), 26 hold endpoints
  (23 buffers) and no setup endpoint: 35 cells, 258 nets. Its route stopped on
  DRT-1231 at g_column[0].u_column.merge_mask[18]/SE; the second session
  cleared the wires of 85 nets around that register and routed clean (80
  violations after the first pass, 0 after the fifth). Stage times: round 1
  1,596 s, round 2 520 s and 1,113 s.
- Flow extraction after the ECO: setup +5.6 ps at SS, hold +9.8 ps at SS and
  +10.0 ps at FF, 26,134 cells, 62.6% utilization.
- `signoff run` (-j 4, 959 s, its own --out): slack passes in both modes at
  every corner, so the pending hold rows failed as stale. Port skew failed on
  9 of 783 port registers (97.9 ps at SS after the mean, staged_parity), and
  slew on 35 pins at SS, 24 at TT and 23 at FF; every other check passed,
  DRC and LVS among them.

Port skew. The capture clock of staged_parity at SS, from the final database
and SPEF::

  clkbuf_4_7_0_clk_entry_east_regs/Y  28.5  467.6   leaf, behind 7 delay cells
  clkdelay_1419/Y                     58.9  526.5
  clkdelay_1420/Y                     26.3  552.8
  clkleaf_2/Y                         31.9  584.8   split leaf of 8 port registers
  staged_parity$_SDFFE_PN0P_/CLK       0.7  585.5   (mean 453.2)

The ECO's first round split the far port registers off their leaf
(clkleaf_2), and the balance that followed judged the new buffer and its two
delay cells on the nets' estimates and put them 132 ps after the mean once
routed. The second round now takes such a split leaf's delay cells off and
feeds it from further up its chain, one cell for each 30 ps that it stands
after the mean at SS (flow/ume_tile_eco.tcl).

Slew. repair_design finds the pins over the limit on the extracted
parasitics but sizes and buffers each net on its own estimate of the wire,
which puts these nets under the limit:

==================================  ==========================================  ==========
pin                                 net                                         slew
==================================  ==========================================  ==========
hold7013/A                          _03167_, 13 um apart, routed over 195 um    490 ps SS
u_pipeline.u_s3_gate.u_icg/SE       net12547, 41 clock gates' SE over           358 ps TT
                                    66 x 58 um, 220 um of wire, 153 on M2, M3
==================================  ==========================================  ==========

The tile's own ECO step (flow/ume_tile_eco.tcl) now gives a net whose loads
spread wider than 30 um a buffer for each group of them and sizes up the
driver of any other net that is over the limit on routed wire. On the
layout above it would have split 2 scan enable nets (41 and 64 loads) and
sized 8 drivers, and left 3 nets whose drivers have no stronger size
(OA211x2 and OA21x2, 325 to 336 ps).

Tile at 0680cab (with its own ECO step, flow/ume_tile_eco.tcl):

- Round 1 (1,434 cells, 8,172 nets, routed clean in 7 passes, 1,723 s): the
  split leaves read 69.7 ps and 115.8 ps after the mean at SS on the
  estimate, lost 3 delay cells and moved 3 stages up their chains, and then
  read 26.9 ps and 18.3 ps; 7 drivers were sized up (SDFHx1 to SDFHx3 on
  hold7013's net among them).
- Round 2 (45 cells, 370 nets, routed clean in 6 passes, 1,152 s): on the
  first round's extraction the leaves read 37.9 ps and 14.0 ps, and the first
  lost 1 delay cell (1.7 ps); 5 buffers split a net of 22 loads and a driver
  was sized up; three OA21x2 and OA211x2 drivers had no stronger size and
  were left at 327 to 341 ps.
- Flow extraction: setup +37.5 ps at SS, hold +9.5 ps at SS and +2.2 ps at
  FF, 26,138 cells, 62.6% utilization.
- `signoff run` (-j 4, 942 s): clocks pass, port skew among them, and slack
  passes in both modes; electrical is open on 18 slew pins at SS (worst
  _16118_/A2 341 ps, behind one of those OA21x2 drivers), 13 at TT and 20 at
  FF (worst u_pipeline.u_s3_gate.u_icg/SE 349 ps). The clock gates' scan
  enable net of 41 loads read 324 ps at FF on the first round's extraction,
  but under the limit after the second round's own repairs, on their
  estimate, so the second round left it. The verdict was FAIL on the two
  stale pending hold rows and the record check (cell area 3,522 um2 against
  the 3,204.8 recorded for the third pass, which a run with --record
  replaces).

The tile's ECO step now also takes the pins over the limit from the round's
input extraction and puts a buffer beside a driver that has no stronger size
(92b48d5).

Tile at 92b48d5, the layout of record of this pass:

- Round 1 (1,441 cells, 8,212 nets, routed clean in 7 passes, 1,904 s): the
  same leaf repairs as at 0680cab; the slew step took 18 nets from the route
  stage's extraction and the repairs' parasitics, sized up 15 drivers and put
  a buffer beside 3 OA21x2 and OA211x2 drivers.
- Round 2 (45 cells): the first leaf lost 1 delay cell (38.0 to 0.6 ps after
  the mean at SS), 2 drivers were sized up; the route stopped on DRT-1231 at
  g_column[0].u_column.merge_mask[18]/SE, as at 0cfc5e3, and the second
  session cleared 85 nets around it and routed clean (676 s and 1,308 s).
- Flow extraction: setup +12.0 ps at SS, hold +10.0 ps at SS and +5.0 ps at
  FF, 26,140 cells, 3,523.1 um2, 62.6% utilization.
- Slew (`signoff run --only electrical`): 9 pins over the limit at SS, 11 at
  TT and 17 at FF, every one the SE pin of a clock gate, worst
  g_column[0].u_column.u_pending_gate.u_icg_copy8/SE at 345 ps at FF. The net
  of 64 clock gates that feeds it was driven by load_slew11842 on the first
  round's extraction, under the limit; the second round's repair_design
  drove it from a new buffer (wire12555), judged on the estimate, and the
  route put it over.
- `signoff run --record` (-j 4): SIGNOFF OPEN, 26 passed, electrical open on
  those slew pins and listed in signoff/pending. Setup +12.0 ps at SS, hold
  +5.0 ps at FF and +10.3 ps at SS in both modes, port skew 35.4 ps (limit
  58.8), clock slew 57.4 ps (limit 60), static drop 0.83%, power 74.9 mW;
  DRC, LVS, equivalence, gate-level simulation and mutants pass.

========================  ==========  ===============  ===============  ===============
figure                    third pass  fourth, 0cfc5e3  fourth, 0680cab  fourth, 92b48d5
========================  ==========  ===============  ===============  ===============
setup, SS                 +0.6 ps     +5.6 ps          +37.5 ps         +12.0 ps
hold, worst corner        -7.7 ps     +9.2 ps          +2.2 ps          +5.0 ps
port skew, worst          passes      97.9 ps, 9 over  36.0 ps          35.4 ps
clock slew pins over      77 at TT    0                0                0
slew pins over, SS / FF   26 / 14     35 / 23          18 / 20          9 / 17
========================  ==========  ===============  ===============  ===============

Figures from each layout's own `signoff run`.

Scheduler at 0cfc5e3: round 1 stopped on DRT-1231 at the same D pin as
before; the second session cleared the wires of 80 nets around it, and its
route stood at 9,281 violations after the first pass and 4,140 after the
second (24 minutes a pass, as long as a pass of the route stage) and stopped
on DRT-1231 in its third pass at g_bank[3].u_engine.g_staged[0].row[18]/SE,
a register that the ECO had not touched. The first pass's violations lay over
the whole block (1,712 of metal spacing on M1, where no signal is routed)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Metal Spacing     1712   1553      0    285      0     63      0     21
  Short                0    686     46    904     10    437     21    303
  eolKeepOut           0    696      0    557      0    523      0    135

The ECO's incremental global route had run without the global route stage's
layers and derating, which the ECO now sets (a6d8bac); the router's guides
came out the same (809,812 against the route stage's 620,676 read from its
guide file), so that was not the cause. Why a pin of an untouched register
loses its access point in an incremental route was not found. The
scheduler's ECO now routes every net again from the guides once a round has
changed a cell, as its route stage did without a stop (flow/ume_sched_eco.tcl,
4cf5f8e), in 12 threads. Each ECO round is now a make target of its own, so
that a finished first round is kept when a later step stops.

At afb28d5 the scheduler's first round made the same 85 changes, cleared the
wires of all 52,558 nets and routed them from the guides in 12 threads:
22,561 violations after the first pass (the route stage had 22,490), then
4,322, 3,635, 185, 11, 2, 2 and 0 after the eighth, in 83 minutes; the round
took 5,674 s and its database (eco1.odb) is kept. On its extraction the
scheduler misses setup by 10.6 ps at SS (-15.6 ps before the ECO) and meets
hold (+4.4 ps at FF, +23.0 ps at SS), so the second round repaired again and
stopped in its first incremental global route, on a wire that the full route
had drawn::

  [ERROR GRT-0265] Segment 4 of net reset_tree_1_1_net is not a horizontal/vertical line or via.
  Error: eco.tcl, 366 GRT-0265

The global router reads the routed wires of every net at the start of an
incremental route and cannot take that segment. Since the scheduler's rounds
route every net again anyway, its wires can be dropped before the round's
first global route; that change was not made in this pass. The scheduler's
sign-off was not run, and make stopped before the top.

Noticed and left alone: eco.tcl names the buffer of a split clock leaf
clkleaf_1 onwards in every round, so a second round that split a leaf would
fail to create it under a name that the first round had used; no second round
has split one so far. The tile's own ECO step takes names that no earlier
round used.

ECO of commits a956a7b to 17da419
---------------------------------

Changes (a956a7b, 65a0137):

- GRT-0265. A scheduler round that routes every net again now drops every
  wire and guide first and runs a fresh global route (100 congestion
  iterations) before its repairs, instead of an incremental global route over
  the full route's wires. A trial of the changed eco.tcl on the scheduler's
  first round database passed the point where the second round had stopped,
  and its detailed route read the new guides. The separate scheduler ECO
  script went away; its comment is in the Makefile (eco_full_route_ume_sched).
- Scan enable slew. The 9 to 17 pins of 92b48d5 that missed the slew limit
  were all SE pins of clock gates, on nets that repair_design had judged on
  its estimate: one BUFx24 (wire12555) drove 64 SE pins spread over
  41 x 44 um, and its wire's resistance, not the driver, set the 345 ps at FF.
  The tile's own ECO step now walks the scan enable port's fanout through its
  buffers and inverters and gives every net with 4 or more loads spread wider
  than 30 um a BUFx4 for each group of loads within 30 um (prefix
  scan_enable_split); on the layout of 92b48d5 it found 26 such nets and put
  127 buffers.
- A split clock leaf's buffer takes a name that no earlier round used.
- The tile's ECO runs in 3 threads beside the scheduler's 12.

Tile at 65a0137 (make, the clean clone brought to that commit):

- Round 1: 1,568 cells changed, 8,723 nets routed again. Its first session
  stopped on DRT-1231 at the SI pin of u_intake.staged[14] after 2,673 s; the
  second cleared the wires around it and routed clean. On its extraction:
  setup -11.7 ps at SS, hold +0.8 ps at FF.
- Round 2 (2,868 s): the slew step mended 3 nets (5 group buffers, 2 drivers
  sized up), the scan enable step found 14 spread nets and put 54 buffers;
  104 cells changed, routed to 0 violations.
- `signoff run --only electrical,slack` on its final views: slack passes in
  both modes, setup +36.4 ps at SS, hold +4.4 ps; electrical passes at every
  corner in both modes except on the pending rows for slew, which were then
  stale and were removed (17da419). A full sign-off run of that layout was
  started but did not end: the machine was replaced, and with it the build
  folder, its logs and databases, before it finished. These figures were read
  from the logs and reports before then and cannot be read again.

Scheduler at a956a7b: round 1 made 87 changes, routed afresh globally
(506,895 um of wire) and in detail from 16,219 violations after the first pass
to 0, in about 70 minutes. On its extraction setup missed by 25.3 ps at SS (an
AND3x1 with 244 ps of slew on a path to a clock gate's enable in bank 3, and a
path through a rank cursor) and hold by 2.8 ps at FF. Round 2 made 84 changes
(503 nets) and its full route stood at 3,692 violations after its second pass
when the machine was replaced; its result is not known.

What the repairs lose to the route. On the fourth pass's scheduler the global
route stage's repair, with 10 ps of margin, gave -2.2 ps at SS on its
estimate and -15.6 ps on the route's extraction (13.4 ps lost); the ECO's
first round, repaired to +5 ps on its estimate, gave -10.6 ps (afb28d5) and
-25.3 ps (a956a7b) once every net was routed again (15.6 to 30.3 ps lost).
The scheduler therefore repairs setup with margins of 25 ps at global route
and 35 ps in its ECO (9d0f87c, flow/ume_sched.tcl); the tile keeps 10 and 5.

Fifth build, commit 9d0f87c
---------------------------

Every level from synthesis by `make signoff SIGNOFF_ARGS=--record` in a clean
clone, with an empty build folder on the replaced machine; the scheduler in
11 threads, the tile in 4.

Both partitions came out of the tree stage exactly as in the fourth pass's
builds, and the tile out of its global route and route too, so these stages
repeat on a new machine at their pinned thread counts. The scheduler's global
route stage with its margin of 25 ps repaired 221 setup endpoints (126
buffers, 84 cells sized up) where it had left -2.2 ps before.

==========  =================  =========  ========  =========  ========
level       stage              setup SS   hold SS   setup FF   hold FF
==========  =================  =========  ========  =========  ========
ume_tile    cts                +54.6      -76.6     +137.0     -41.7
ume_tile    grt                -19.3      -2.2      +123.2     -32.6
ume_tile    route, extracted   -48.6      -3.8      +136.0     -33.5
ume_sched   cts                +16.4      +10.6     +131.8     +4.6
ume_sched   grt (margin 25)    -1.0       +13.6     +132.8     +2.5
==========  =================  =========  ========  =========  ========

Slack in ps from each stage's metrics. Stage times (s), with the machine full
(a CI run and a mutant run beside the two builds for part of the time):

=========  ======  ======  ========  ========  =====  =====  ======
level      synth   place   cts       grt       route  ECO    final
=========  ======  ======  ========  ========  =====  =====  ======
ume_tile   35      82      361       3,873     4,135  ..     ..
ume_sched  203     307     242       1,038     ..     ..     ..
=========  ======  ======  ========  ========  =====  =====  ======

The tile's global route took 3,873 s where it had taken 1,754 s in four
threads on a quieter machine. The scheduler's detailed route had 22,534
violations after its first pass and 3,955 after its second, 68 minutes a
pass in 11 threads on the full machine, and had not ended when this record was
written; the tile's ECO was in its first round. The figures of this build's
ECO, sign-off and the top are not yet known.

Not done in this pass: the top against the fourth pass's partitions, flat
timing and the closing `make signoff`.
