Build of commit 18bee14
=======================

Commit 18bee14 is commit 1948e02 (release 1.1 with the control port's request
fields taken at the edge that takes reg_req, runs/control-reset-fields.rst)
with one more rule in the top's own ECO step (flow/ume_top_eco.tcl): a clock
leaf that the ECO's far-register rule made, and whose registers stand more
than half a delay buffer after their group's aim at both corners, hands its
registers to the nearest other leaf buffer of the group that stands within
50 um of each of them, and is removed.

The build of commit 1948e02 (runs/build-1948e02.rst) failed the top's clocks
check on edge_ready alone, 77.6 ps after the mean of the port registers at SS
against a limit of 58.8 ps. The box launch group holds three registers:
tbl_req, step_done and edge_ready. The tree stage had put tbl_req and
edge_ready on one leaf buffer, at (319.6, 251.0) um, and step_done on the
other, at (307.9, 277.2) um. edge_ready stands 74 um (Manhattan) from the
leaf buffer that it shared with tbl_req and 5.9 um from step_done. The
far-register rule then gave edge_ready a leaf buffer of its own (clkleaf_3),
fed from tbl_req's leaf, so its clock came a BUFx4 and 74 um of wire after
the group's other two registers. Read on the final database of that build at
SS in a scratch OpenSTA session with the final SPEF: clkbuf_1_0 out at
702.7 ps, clkleaf_3 in at 718.8 ps with a 54 ps slew, edge_ready's clock pin
at 756.2 ps and step_done's at 704.1 ps. That session's arrivals lie 46 ps
above the sign-off run's for the same pin (edge_ready at 710.1 ps there);
the difference was not traced. scripts/clock_report.tcl on the same
database and SPEF gives the sign-off run's figures: edge_ready 47.2 ps after
tbl_req and 49.3 ps after step_done.

How it was run
--------------

The build folder of the build of commit 1948e02 was copied whole, and a
clean clone of commit 18bee14 beside the specification's locked limits was
given the copy as its build folder. The stages are redone when their inputs'
content changes, so `make gds-ume_top` redid only the top's ECO rounds and
the stages after them (22:16 to 23:03). The partitions' sign-off runs
(`signoff run -j 3 --record`, as make signoff runs them) went beside it.
The top's `signoff run --record` and `make -k checks scan-sim xprop
throughput-reverse flat-timing bus-plan budgets`, the rest of make signoff,
then ran side by side from 23:13. Those are the steps of `make signoff
SIGNOFF_ARGS=--record`, in two parts instead of one.

The new rule acted once in the first ECO round (build/ume_top/eco.log)::

  top late leaf clkleaf_2 (top_clk_box_capture_registers, 2 registers): at 423.3 and 652.3 ps (FF, SS), aim 396.7 and 613.3, no leaf of the group within 50 um
  top late leaf clkleaf_1 (top_clk_box_capture_registers, 3 registers): at 429.1 and 669.7 ps (FF, SS), aim 396.7 and 613.3, no leaf of the group within 50 um
  top late leaf clkleaf_3 (top_clk_box_launch_registers, 1 registers): at 462.4 and 715.3 ps (FF, SS), aim 426.7 and 661.3, joined to clkbuf_1_1__f_top_clk_box_launch_registers, 36.8 um away
  top late leaves joined: 1
  hold trim edge_ready$_SDFF_PN0_/D: setup 11.7 -> 26.3 ps at SS

With the earlier clock, edge_ready's own input path from edge_valid lost
setup, and the step's hold cell trim took it back to 26.3 ps on the round's
estimate. The box capture group's two split leaves stay late against their
group's aim, as in the build of 1948e02; their registers lie at most 21.6 ps
after the port registers' mean at SS on the final extraction.

The router stopped once on DRT-1231 in the first ECO round, at
lane_in_data[720]; the round ran again with the wires around it cleared and
passed with 0 violations. The second round found no violation on the first
round's extraction and kept its database.

Verdicts
--------

As the runs printed them::

  SIGNOFF PASS ume_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's clocks check::

  port_skew/func/SS/clk pass 0.048592 ns (at most 0.0588), fab_in2_ready$_SDFF_PN0_/CLK at 0.6812, mean 0.6326; 0 of 3509 port registers over
  port_skew/func/TT/clk pass 0.040617 ns (at most 0.0588), fab_in3_ready$_SDFF_PN0_/CLK at 0.5226, mean 0.4819; 0 of 3509 port registers over
  port_skew/func/FF/clk pass 0.036284 ns (at most 0.0588), fab_out3_valid$_SDFF_PN0_/CLK at 0.4326, mean 0.3963; 0 of 3509 port registers over

edge_ready's clock pin is now at 659.9 ps at SS, beside step_done's
(660.2 ps) and tbl_req's (659.8 ps), 27.3 ps after the mean.

=========================  ============  ============  ===========================================
figure                     ume_tile      ume_sched     ume_top
=========================  ============  ============  ===========================================
setup at SS, sign-off      +6.5 ps       +5.0 ps       +21.3 ps, edge_valid to edge_ready (1948e02: +24.8)
hold at FF, sign-off       +9.7 ps       +1.0 ps       +14.2 ps (1948e02: +14.0)
port registers from mean   27.2 ps       37.1 ps       48.6 ps (1948e02: 77.6)
power                      75.1 mW       6.5 mW        315.9 mW
cells, final               25,469        52,369        16,593 (1948e02: 16,594)
read latency, banks 0-3    9, 9, 9, 9    9, 9, 9, 9    9, 9, 9, 9
=========================  ============  ============  ===========================================

The top's bench (16 items, with the 126 control reset cases of
test=reset_control), gate-level runs (24 of 24 on the synthesized and the
final netlist), mutants, coverage (656 of 656 lines, 216 of 216 branches),
DRC (224 of 1,116 windows), LVS, IR drop (0.39% of VDD, 0.39% of VSS) and
slack checks passed. The partitions' runs give release 1.1's figures, their
layouts being those of release 1.1 (Views and release runs).

Own checks
----------

Every own check passed: floorplan, utilization and Vt at every level (the
top: 5 macros, 3,685 scan flops, 0 checks failed, SLVT 0 of 16,593 cells),
and::

  SCAN PASS
  XPROP PASS 1520 samples of 11 control outputs
  THROUGHPUT PASS: every full-bank step after the first four took 64 cycles, 64.00 a step with lane tail 0
  FLAT func_SS whole setup 0.004 hold 0.018
  FLAT PASS func_SS
  FLAT func_FF whole setup 0.246 hold 0.003
  FLAT PASS func_FF
  FLAT PASS shift_SS
  FLAT PASS shift_FF
  BUS PLAN DONE
  BUDGETS DONE 10 classes, build/checks/budgets/budgets.tsv

The closest boundary classes in flat timing are tile 1 to spine (hold +13 ps
at FF) and top to sched (+28 ps at FF). The budgets in force lie inside their
windows in 9 of 10 classes; the minimum window of the tile's lane outputs is
empty (doc/floorplan.rst, Release 1.2 layouts).

Views and release runs
----------------------

`make handoff` and then `make check-handoff` ran in the same clone and
build folder after the sign-off runs (23:47 to 00:05). The check passed all
123 checks; the top timed from its hand-off netlist, SPEF and SDC gives its
database's slacks (setup +21.7 ps at SS and hold +14.4 ps at FF in the func
mode, in the check's session of SS and FF together). runs/release-1.2-digest.txt
lists the build's files, written by scripts/build_digest.py. Compared with
runs/release-1.1-digest.txt (`scripts/build_digest.py --compare`), all 40
files of the partitions are identical (32) or differ only in their run dates
(8: GDS and SPEF), and every file of ume_top differs.

`signoff run --release` ran on each level from the same clone, each with a
report folder of its own::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's and the scheduler's ran from 23:14 and ended at 23:46 and 00:04;
the top's ran from 23:47 to 00:13.

Stage times
-----------

The top's ECO and later stages, in seconds from build/ume_top/runtime.txt, in
8 threads beside the partitions' sign-off runs: first ECO round 1,405
(stopped by DRT-1231) and 1,393, extraction 5, second round 17, final 28. The
earlier stages are those of the build of 1948e02.

Layout
------

runs/build-18bee14-ume_top.png is the top's final database drawn by
scripts/layout_picture.py. The floorplan is release 1.1's.
