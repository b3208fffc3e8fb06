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

Not done in this pass: the tile's and the scheduler's sign-off on their final
ECO, the top against them, flat timing and the closing `make signoff`.
