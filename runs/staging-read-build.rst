Staging read from the fire ports: first builds
==============================================

The change that fixes the reversed-lane throughput miss (runs/throughput-reverse.rst,
Fix) reads the staging row from the tile's fire ports, a cycle before the fire
register. Three builds of it were started with `make signoff
SIGNOFF_ARGS=--record`, each in a fresh clone with an empty build folder, and the
partition budgets of the same commit were set to the choices of make budgets on
the final layouts of release 1.0 (doc/floorplan.rst).

Read latency 10, with a staging data register
---------------------------------------------

The first commit kept L = 10 with a 294-flop staging data register in each tile.
Its floorplan derived the tile's width from the netlist's area, as every build
before it had, and the outline grew past the frozen one::

  outline 243.054 x 70.200 um, cells 2503.9 um2, macros 7022.4 um2, utilization 55.8%

against 240.084 x 70.200 um and 2,387.9 um2 in release 1.0, so its die would
have passed the die area limit of 17,200 um2. The run was stopped at the
placement. The partitions' widths were then frozen (core_sites in
flow/ume_tile.tcl and flow/ume_sched.tcl), and the second run placed the same
netlist at 56.5%. Its tree stage gave -4.2 ps of setup at SS on the new path
from fire_slot[3] to the tile's staged bits, and it was stopped during global
route, because a CI run of the same commit failed the floorplan check::

  FAIL ume_tile: utilization 57.3% at the start, flow setting 56.0% (target 56% +- 1)

The requirements fix both the 56% starting utilization and the die area, so the
register was dropped and the latency became 9.

Read latency 9
--------------

Commit 6efe908 moves the staging register up a stage, with no new flops. Its
run started at 06:30 and had built both partitions by 09:35. The tile's two ECO
rounds routed without the DRT-1231 retries that every earlier tile build had
needed.

==========================  ========  ============  =========  =============
figure                      tile 1.0  tile 6efe908  sched 1.0  sched 6efe908
==========================  ========  ============  =========  =============
cells at the floorplan um2  2,387.9   2,387.0       7,234.4    7,234.4
setup at SS, final          +36.4     +7.9          +10.5      +5.0
hold at FF, final           +4.4      +9.7          +1.3       +1.2
cells, final                26,325    24,896        52,597     52,369
stage times s               13,328    9,105         11,828     10,450
==========================  ========  ============  =========  =============

Slack in ps from each level's final.metrics. The stage times add synthesis,
placement, tree, global route, route, both ECO rounds and the final stage
(runtime.txt). The 1.0 figures are those of the
closing run of release 1.0 (runs/closing-run.rst).

The tile's sign-off run (`signoff run --release`, from a clone beside the
specification's locked limits) then failed::

  FAIL  structure    5 of 6 items passed, 15 s
          fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_pipeline.u_s2_gate.u_icg_copy31.CLK
  FAIL  equiv        5 of 6 items passed, 175 s
          fail clocks: 2 of 4353 registers' clocks and edges differ from the synthesised netlist: u_pipeline.s2_narrow, u_pipeline.s2_write
  ERROR power        0 of 1 items passed, 535 s
          error run: the workload test=workload,ctl_period_ns=2.5 fails on the final netlist: BENCH FAIL [cycle 868] lane 0 returned tag 4 with no read outstanding

The crossings and rtl checks failed on the same two registers and the drop
check on the same workload. Placement, size, grid, design, LVS, routing,
electrical, parasitics, corners, slack (36 of 36) and macros passed, and the
run was then stopped.

Cause
-----

u_icg_copy31 is one of the 31 copies that flow/clone_gates.tcl made of the
gate u_pipeline.u_s2_gate, and it drives the two registers named. Every
database from the tree stage on has its CLK pin unconnected. The tree stage was
replayed on the run's stitched database in a scratch copy that listed every
clock gate without a clock after each step::

  PROBE split_entry: 0 gates without CLK
  PROBE cts: 1 gates without CLK u_pipeline.u_s2_gate.u_icg_copy31

so clock_tree_synthesis itself dropped the pin's connection, and printed no
line about it. Why it did so was not found.

Fix
---

flow/cts.tcl now hangs a gate that the tree builder leaves without a clock on
the leaf net nearest to it, before the macros' clock buffers and the group
balance, and the stage stops if any register, gate or macro clock pin is still
open. On the same stitched database (2 threads)::

  clock gate u_pipeline.u_s2_gate.u_icg_copy31 left without a clock by the tree: hung on clknet_leaf_30_clk_entry_east, 2.0 um away
  clock gates hung on a leaf after the tree: 1

and no clock gate in its database is without a clock. With the connect left out
in a scratch copy the stage stopped::

  Error: cts.tcl, 273 clock pins without a net after the tree: u_pipeline.u_s2_gate.u_icg_copy31/CLK

Not done
--------

* The tile was not built again from the tree stage with the fix, so its timing,
  sign-off and the top's build on it are still to come. The run of commit
  6efe908 went on to build the top against this tile's views, which are not
  valid, and its figures are not used.
* The scheduler of the same run passed its sign-off run (make signoff's own,
  with 3 cores), with the budgets chosen on the release 1.0 layouts::

    SIGNOFF PASS ume_sched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  with setup +5.0 ps, hold +1.0 ps, 6.5 mW and read latency 9 on every bank in
  its bench figures. It was not run with --release.
* The top of the same run, built against these views, routed with no
  violation (setup -9.3 ps at SS and hold -10.6 ps at FF on its extraction),
  and its first ECO round then stopped in repair_setup::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 443 GRT-0703

  The endpoint being repaired was edge_ready$_SDFF_PN0_/D (-16.2 ps). This
  stop had not been seen in any earlier build of the top. The run was stopped
  there, and the cause is given below.
* Nothing of this build is a release: release 1.0 stays the last one, and the
  next is made by one `make signoff` of the current commit from a clean
  checkout.

Top ECO stop (GRT-0703)
-----------------------

The top's first round was replayed on the same route database in a scratch
copy (4 threads) with the resizer's repair_setup and journal messages on. The
path into edge_ready runs from the edge_valid port through four hold buffers,
and the first move on it took one of them out::

  [DEBUG RSZ-repair_setup] hold3009/Y load_delay = 22.342 intrinsic_delay = 63.143
  [DEBUG RSZ-repair_setup] Path slack: -16.181, repairs: 1, load_delays: 7
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

In the database written at the stop, hold3009 has no net on any pin and net498
runs from input498/Y straight to _11725_/A2, still on the 19 guides of its old
route, which never reached A2. The incremental global route did not route the
joined net again, and the parasitics built from that route fail on the pin.

flow/eco.tcl now passes -skip_buffer_removal to repair_setup in every round
that keeps its wires (the tile and the top). The buffers that such a round
would remove are mostly hold cells, which the same round inserted or kept on
purpose. The scheduler's rounds route every net again and are unchanged. On
the same database the round then repaired setup with one resize (+10.1 ps on
its estimate), made 527 changes in all and routed them with no violation::

  eco route violations: 0

That replay ran against the tile's invalid views, so its timing is not used.
