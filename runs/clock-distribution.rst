Clock distribution, third pass
==============================

The second pass left the tile's registers at 279 to 358 ps at FF before its
ECO and 342 to 423 ps after it, and the top's at 706 to 918 ps. This record
covers the tile's shallower tree (review finding CR1), the top's own
distribution (CR2, CR3) and the scheduler's scan port cells (CR4). The tile
trials were run at the tree stage from the tile's stitched database of the
second pass; the top trial ran from synthesis to global route against the
second pass's partition views, which are the only views that exist yet.

Tile: where the insertion went
------------------------------

The stock tree of the second pass, measured on its own tree stage before any
balance and with a fresh global route (scratch trial A), ran from the pin as
follows for a column register at the east end (FF, global route)::

  46.6   wire3169          BUFx12f  at  58.8  50.8   (repair's wire buffer, 58 um from the pin)
  82.1   clkbuf_0_clk      BUFx12   at 118.9  26.7   (root at the centre of the sinks)
 ...
 245.2   clkbuf_leaf_0_clk BUFx8    at  12.5  15.7   (input at 209.9: 85 ps of wire from its driver at x 67)
 258.5   u_intake.g_side[2].u_side_gate.u_icg
 293.5   u_intake.g_side[2].data_q[100]

Three causes were read from such chains. The root stood 119 um east of the
pin behind a wire buffered halfway, so it was reached 82 ps after the pin.
Branches to the intake, west of the staging stacks, ran back across the
stacks, and those nets took 40 to 85 ps more at global route than at
placement. Every gate drove a tree of two levels of its own below it. The
groups spread from 174 to 295 ps at FF, and since the balance can only add
delay, the latest group set the tile's insertion.

Tile trials
-----------

Each trial built the tree from the same stitched database and was measured
without balance, on placement and on global route parasitics, over all 4,384
registers:

=====  ==============================================================  ==================  ==================
trial  tree                                                            FF, placement ps    FF, global route ps
=====  ==============================================================  ==================  ==================
A      stock tree, as in the second pass                                160.4-252.3         174.1-294.8
V1     A with 40 um between buffers                                    148.7-248.9         175.6-328.3
V2     A without insertion delay (-no_insertion_delay)                  152.1-244.5         154.3-322.1
V3     V1 with clusters of 16 sinks, 40 um, macro clusters of 8         162.8-248.8         183.8-447.1
T2     own trunk of 6 taps along the tile, gates on the taps            96.3-245.1          104.9-311.6
T5     T2 with the gates on a net of their own at each tap              76.0-237.9          84.3-312.2
T6     trunk of 4 BUFx24 taps, gates' nets built by the tree builder   92.6-272.1          102.9-341.5
T8     stock tree, gate copies of at most 16 registers, no tree below   169.9-228.0         183.9-287.2
T9     T8 with the clock entry split at the staging stacks              100.2-245.5         90.9-246.3
=====  ==============================================================  ==================  ==================

The trunks lost on their stages: each BUFx16f hop took about 24 ps at global
route, the hop across the stacks 37 to 57 ps, and a manually built net to 29
gates took 134 ps of wire. The tree builder also moves a clock gate to the
centre of its registers when it builds the gate's own net, and a gate held
FIRM against that lost its clock pin, so gates could not be kept at a tap.
T9 was taken into the flow (flow/clock_entry.tcl, flow/ume_tile.tcl):

* every clock gate is copied for each cluster of at most 16 of its
  registers (clone_gate_limit 10 um, 16), 298 copies of 30 gates, all sized to
  ICGx3, and no tree is built below a gate, so a gated register is reached
  through the gate alone;
* the pin drives a BUFx24 for every sink east of the stacks and a BUFx12
  for the 87 sinks west of them, each with its own tree, so no clock net
  crosses the stacks;
* the west tree, about 80 ps early, takes one chain of 5 delay buffers at
  its entry buffer, and the groups are then balanced as before, now with
  the count that FF and SS ask for averaged (flow/clock_groups.tcl).

Tile tree record
----------------

The tree stage of the tile as make built it in this pass (commit f7a3711),
from `scripts/clock_report.tcl` on build/ume_tile/cts.odb with placement
parasitics, one corner a session::

  CLOCK ume_tile FF place: 4384 sinks, latency 211.3 to 255.5 ps, mean 235.2 ps
  CLOCK ume_tile TT place: 4384 sinks, latency 257.0 to 322.5 ps, mean 291.0 ps
  CLOCK ume_tile SS place: 4384 sinks, latency 335.3 to 437.2 ps, mean 386.6 ps

================================  ======
clock cells                       count
================================  ======
entry buffers                     2
tree buffers                      40
leaf buffers                      82
gates                             30
gate copies                       298
macro clock buffers               13
delay buffers                     1,037
================================  ======

On a fresh global route of the same database the registers lie at 229.1 to
278.9 ps at FF (mean 246.1) and 361.8 to 452.7 ps at SS (mean 405.7), against
329 to 368 ps at FF on the second pass's tree stage. The aim of 200 ps at FF
is not reached. The floor is set by the east end of the tile, 235 um from the
pin: its registers pass 8 stages (entry buffer, the tree builder's root and
four levels, a leaf, the gate) at about 25 ps a stage at global route, and
the natural latest group was 246 ps before balance. The balance adds about
20 ps on top, since its placement target is read on placement parasitics.

The spread at SS is wider than at FF. The west groups carry 9 delay buffers,
which scale by 1.72 from FF to SS, while the east tree's stages with their
wire scale by about 1.57, so the west groups stand 40 ps above the SS mean
while they meet the FF mean. Port registers stay within 47 ps of the mean at
SS on this global route; a balance that matches the scaling, with delay
stages that drive a wire as the top's chains do, is the next change.

At the grt stage, the stage's own reports put the intake's capture
registers 60 ps after the reference register at FF (grt_hold.rpt, hold
-15.8 ps after 196 hold buffers), where a fresh global route of the same
database gives 238 to 275 ps for every group. The stage's incremental
re-routes after repair read clock nets later, as noted in the second pass's
clock group record; the routed extraction decides.

Tile to GDS
-----------

The tile was then taken through every stage by make in a scratch checkout
with the flow of commit f7a3711 (4 threads, 6 in the ECO). It routed in 36
minutes with no violation, against 92 in the second pass, and the ECO's full
route took 25 minutes, against 74. On the route stage's extraction the
registers lay at 229.3 to 298.8 ps at FF, with one group of 9 intake
registers 35 ps after the next (its gate copy sat behind a delay buffer whose
net, beside the staging stacks, took 51 ps of wire where placement had
estimated a few). The ECO balanced every group to that group, 300.5 ps at
FF, with 833 more delay buffers. The balance now first takes delay buffers
off a group that stands more than 10 ps above the latest 2% of groups
(trim_late_groups in flow/clock_groups.tcl); on this database that removes
the one buffer and leaves the latest group at 268.5 ps.

Clock latency of the registers on the final extraction, from
`scripts/clock_report.tcl` (one corner a session)::

  CLOCK ume_tile FF build/ume_tile/final.spef: 4371 sinks, latency 270.6 to 302.1 ps, mean 285.4 ps
  CLOCK port registers FF: 777, 0 over 58.8 ps from the mean, worst +16.7 ps
  CLOCK ume_tile TT build/ume_tile/final.spef: 4371 sinks, latency 340.1 to 367.8 ps, mean 352.1 ps
  CLOCK port registers TT: 777, 0 over 58.8 ps from the mean, worst +11.8 ps
  CLOCK ume_tile SS build/ume_tile/final.spef: 4371 sinks, latency 442.6 to 494.9 ps, mean 466.4 ps
  CLOCK port registers SS: 777, 0 over 58.8 ps from the mean, worst +28.5 ps

======================================  ===================  ===================
tile, final extraction                  second pass          this pass
======================================  ===================  ===================
register latency at FF                  342.0-423.2 ps       270.6-302.1 ps
mean at FF, TT, SS                      352.4 ps at FF       285.4, 352.1, 466.4
port registers over 58.8 ps (SS)        10 of 782            0 of 777
timing view's clock tree path at FF     323.5-411.8 ps       258.7-296.8 ps
setup at SS (flow's final report)       -16.7 ps             -0.1 ps
hold at FF (flow's final report)        -15.8 ps             -7.7 ps
clock pins over 60 ps slew at TT        0                    77 of 4,371
======================================  ===================  ===================

The gate copies that drive their registers directly broke the clock slew
limit at TT on 77 registers (89.4 ps at u_pipeline.s3_data[193]). A copy is
split until it has at most 16 registers or spans at most 10 um, so a copy of
16 registers may still spread over a long wire. Splitting by span alone, or
sizing a copy by its load, is the next change.

Top distribution
----------------

flow/top_clock.tcl builds the top's clock before the tree builder runs. The
clk pin moved to the north edge above the spine (x 4 to 10 um). From it:

* a trunk of BUFx16f down the spine to the centre of the four tiles' clock
  pins, an H of two more levels, and one buffer at each tile's pin, the same
  buffer count and about the same wire to every tile (each tile pin at 124.0
  to 124.9 ps at FF in the trial);
* from the trunk's middle buffer, a branch along the channel between tiles 2
  and 3 to u_sched's pin, 5 hops of about 50 um;
* beside each tile's pin buffer, the spine registers of its lane, and beside
  u_sched's pin the north-east box's registers, in groups by direction
  (input capture or output launch, from whether a register reaches an output
  port) and by kind (clock gates or plain registers), each behind a buffer
  of its own;
* the tree builder then builds only the groups' nets, the gates' nets and
  ctl_clk.

After the tree, balance_top_clock delays u_sched's pin until its registers
(pin arrival plus the insertion of its view) meet the tiles' registers, and
each group until it meets its partition's registers, capture groups 20 ps
(32 at SS) ahead and launch groups 10 ps (16 at SS) behind. The delay chains
alternate between two points 20 um apart (BUFx12), so that each stage drives
a wire like a tree stage. Stacked BUFx12 chains left the SS error at +26 to
+32 ps; alternated chains left it at +10 to +26 ps with FF within 15 ps. The
scheduler's pin took 7 delay buffers, the groups 151 in all.

Top trial at the tree stage
---------------------------

Run from synthesis of the second pass to global route in a scratch build,
with the second pass's partition views (tile insertion 367 ps at FF), 8
threads; `scripts/clock_report.tcl` on its cts.odb with placement
parasitics::

  CLOCK ume_top FF place: 3599 sinks, latency 457.5 to 503.7 ps, mean 473.8 ps
  CLOCK port registers FF: 3509, 0 over 58.8 ps from the mean, worst +29.9 ps
  CLOCK ume_top TT place: 3599 sinks, latency 561.4 to 613.4 ps, mean 579.9 ps
  CLOCK port registers TT: 3509, 0 over 58.8 ps from the mean, worst +33.5 ps
  CLOCK ume_top SS place: 3599 sinks, latency 738.2 to 807.7 ps, mean 767.6 ps
  CLOCK port registers SS: 3509, 0 over 58.8 ps from the mean, worst +40.1 ps

A first trial that kept gated and plain registers of a lane in one group had
58 port registers over the limit at SS (worst -114.6 ps), because the plain
registers' tree was 100 ps shallower than the gates' trees; the split groups
removed them.

Hold before repair, at FF and SS on placement parasitics (worst per group of
endpoints)::

    96  -93.2 / -114.2  u_edge_intake.u_record_buffer.tail_data[*]/D   (edge_record in)
   280  -64.2 / -92.4   u_spine0.u_operand_buffer.tail_data[*]/D        (fab_in0 in)
  1120  -61.2 / -76.7   lane_in_data[*]/D                               (fab_in in)
   255  -34.5 / -48.4   fab_out3_data[*]/D                              (u_tile3 lane_out)

The input misses are those that review finding CR2 predicted. The port
budgets count from the register nearest the mean, and the capture groups
hold about two thirds of the top's registers, so the mean lies near them and
their 20 ps lead over the tiles gives the inputs little against the mean.
Hold repair then used the platform's hold cells first (hold_cells in
flow/ume_top.tcl):

======================================  ==================  ==============
top tree stage                          second pass         trial
======================================  ==================  ==============
register latency at FF                  706-918 ps          457-504 ps
hold repair                             7,106 buffers,      3,634 HB4xp67,
                                        stopped at its      +3.5 ps at FF
                                        limit
setup at SS after repair                not recorded        +40.6 ps
utilization                             79.0%               78.8%
global route                            0 overflow, 39 min  0 overflow, 1 min
======================================  ==================  ==============

A separate session that read the constraints again on the repaired database
found 877 lane_in_data endpoints at -14.5 ps at FF, because the register
nearest the mean is chosen anew when the constraints are read and moved by
some picoseconds; the repair margin has to cover that choice as well as the
route.

The scheduler's scan ports 16 to 19 got an HB2xp67 each at their top port,
and scan_out 20 to 23 a port buffer, in the stitch stage (12 cells).

Top to GDS
----------

The top was then built from synthesis to GDS by make against the tile's new
views (clock tree path 258.7 to 296.8 ps at FF) and the scheduler's second
pass views, 8 threads: tree stage 2.5 minutes with 3,634 hold cells (margin
15 ps), global route 3.4 minutes with no overflow, detailed route 18 minutes
with no violation. The flow's final report on the extraction gives setup
-16.9 ps at SS, hold +22.2 ps at SS and +3.1 ps at FF. A first build joined
u_sched's scan_out 16 to 19 to their ports past the new delay cells in the
written netlist (flat timing found 8 drivers unannotated); the stitch stage
was corrected and the top rebuilt from it.

Flat timing of the three levels (make flat-timing, the tile's and the top's
new layouts with the scheduler's second pass), worst slack of each boundary
class over the four banks, in ps, before the top's ECO and after it (the ECO
is described in the ECO route record):

========================  ===============  ===============  ===============  ==================
class                     func SS          func FF          func SS, FF      second pass, hold
                          setup / hold     setup / hold     hold after ECO   SS / FF
========================  ===============  ===============  ===============  ==================
tile to spine             +580 / +49       +853 / +1        +60 / +8         -242 / -139
spine to tile             +537 / +82       +794 / +34       +82 / +34        +194 / +64
sched to tile             +227 / +85       +594 / +21       +132 / +50       +195 / +75
tile to sched             +398 / +164      +716 / +87       +111 / +55       -40 / -79
edge intake to sched      +365 / +73       +720 / +20       +60 / +19        +170 / +38
sched to top              +682 / +89       +897 / +24       +77 / +29        not reported
========================  ===============  ===============  ===============  ==================

Every boundary class meets setup and hold at SS and FF in both modes. Before
the top's ECO the whole runs failed only on the levels' own misses, func SS
setup -17 ps (the top's edge record inputs) and func FF hold -8 ps (the
tile's scan inputs). After it, func SS, shift SS and shift FF pass (func SS
whole setup +3 ps, hold +4 ps), and func FF fails on the tile's -8 ps alone.
`make scan-sim` passes every chain of the three levels on the netlists before
the ECO (tile 4 chains, scheduler 4, top 24).

Clock latency of the top's registers on the final extraction, from
`scripts/clock_report.tcl`::

  CLOCK ume_top FF build/ume_top/final.spef: 3599 sinks, latency 344.9 to 430.9 ps, mean 393.6 ps
  CLOCK port registers FF: 3509, 0 over 58.8 ps from the mean, worst -47.9 ps
  CLOCK ume_top TT build/ume_top/final.spef: 3599 sinks, latency 414.1 to 523.8 ps, mean 478.8 ps
  CLOCK port registers TT: 3509, 3 over 58.8 ps from the mean, worst -64.0 ps
  CLOCK ume_top SS build/ume_top/final.spef: 3599 sinks, latency 536.7 to 686.2 ps, mean 628.7 ps
  CLOCK port registers SS: 3509, 167 over 58.8 ps from the mean, worst -91.1 ps

The aim of about 450 ps at FF is met (706 to 918 ps in the second pass). The
top's own sign-off misses, from a run of the timing and clock checks:

* setup -16.9 ps at SS on 22 edge record inputs (edge_record[49] into
  sched_edge_record[49]);
* port skew at SS on 167 of 3,509 port registers and at TT on 2, none at FF,
  worst u_edge_intake.u_record_buffer.tail_valid 91.1 ps before the mean at
  SS;
* slew on 70 pins at SS, 68 at TT and 92 at FF, up to 361 ps.

The first two have one cause. The north-east box hangs on the branch to
u_sched's pin, five BUFx16f hops of 50 um along the channel. Its stages carry
more wire than the tiles' trees, so the branch scales less from FF to SS, and
the tree stage's balance, on placement parasitics and with the mean of what
FF and SS ask for, left the box's capture registers early at SS. Hold passes
everywhere at the top, where the second pass missed by 227 ps. The top's ECO,
which balances the groups again on the extraction, put the box within its
aims and cleared all three misses (the ECO route record).

Not done in this pass
---------------------

* The scheduler was not rebuilt with this pass's flow; its layout and views
  are the second pass's.
* The launch groups' offset must grow if the capture registers are to lead
  the mean: with two thirds of the registers in the capture groups, a lead
  of 25 ps on the mean needs the launch groups about 50 ps behind it, within
  the 58.8 ps limit only with the groups' own spread under 9 ps.
