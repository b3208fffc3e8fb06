# Ergene-UME

Ergene-UME is the user-memory engine of an emulator compute chip. It holds
64 KB of user memory in four banks of 512 words of 256 bits and serves up to
160 compiled memory ports (NUM_PORTS) on 16 emulated clocks. Once per
emulation step the clock-event unit sends an edge record, and every bank fires
its active ports in rank order, one per cycle. Read data returns to the fabric
exactly 9 cycles after each pick, on every bank (10 in release 1.0). The design is SystemVerilog
RTL, implemented in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with an own Yosys and
OpenROAD flow, and hardened in three levels: ume_tile (placed four times),
ume_sched and the top ume_top.

![ume_top after routing](doc/pictures/ume_top.png)

The picture shows the routed ume_top: the four tiles stacked from bank 0 in
the south, the scheduler east of tiles 1 and 2, the lane spine along the west
edge and the control and edge-intake logic in the north-east corner.

**Version 1.2 is the current release, and it is signed off** (doc/release.rst).
Every level gives SIGNOFF PASS, flat timing passes in func and shift at SS and
FF, every own check passes, and `signoff run --release` passes at every level.

Release 1.2 mends a fault of release 1.1's control port: a control reset in
the ctl_clk cycle after the control side took reg_req, with the requester
changing reg_we, reg_addr or reg_wdata as the reset fell, made the core
perform the access shown after reg_req fell. The control port now takes the
request fields at the edge that takes reg_req (runs/control-reset-fields.rst).
Only ume_top's RTL changed, and its synthesized netlist has 8,970 cells
instead of 8,964; the partitions' layouts and views are those of release
1.1, byte for byte but for the run dates in their GDS and SPEF files. ume_top was laid out again from synthesis in a build of
commit 1948e02 (runs/build-1948e02.rst), whose top failed the clocks check on
edge_ready alone, clocked 77.6 ps after the mean of the port registers at SS.
The top's ECO step of commit 18bee14 joins such a late leaf to a near leaf of
its clock group, and the top's ECO and later stages were built again from
that build folder (runs/build-18bee14.rst).

Release 1.1 (commit c53e31c) reduced the read latency L from 10 to 9 cycles,
so that a lane that sends each full-bank step in the exact reverse of its
fire order keeps 64.00 cycles a step; release 1.0 (commit 606d454) took 64.50
there and missed the own check `make throughput-reverse`. Since release 1.1
the tile's RTL has also gained assertions and cover points only (with a flag
in ume_pkg that only assertions set and read), the testbench takes L and D
from the interface manual as constants of its own, and `make macro-models`
tests the SRAM models.

| figure, build of 18bee14 | ume_tile | ume_sched | ume_top |
|---|---|---|---|
| verdict | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| setup at SS, extracted | +6.5 ps | +5.0 ps | +21.3 ps |
| hold at FF, extracted | +9.7 ps | +1.0 ps | +14.2 ps |
| port registers, worst from the mean | 27.2 ps | 37.1 ps | 48.6 ps |
| power | 75.1 mW | 6.5 mW | 315.9 mW |
| read latency, banks 0 to 3 | 9, 9, 9, 9 | 9, 9, 9, 9 | 9, 9, 9, 9 |

## Targets and results

Every figure comes from the build of release 1.2 (commit 18bee14,
runs/build-18bee14.rst) unless a row names another source; its partitions
are those of release 1.1. runs/signoff.csv holds its
sign-off runs.

| target | specification | result | source |
|---|---|---|---|
| core clock, SS, extracted | 1.176 ns, no setup violation | tile +6.5 ps, sched +5.0 ps, top +21.3 ps; flat +4 ps for the whole | `signoff run`; make flat-timing |
| hold, SS and FF, extracted | no violation | tile +9.7 ps, sched +1.0 ps, top +14.2 ps, all at FF; flat +3 ps at FF, tile 1 to spine +13 ps at FF the closest boundary class | `signoff run`; make flat-timing |
| port budgets and skew | port registers within 58.8 ps of the mean at every corner | pass at SS, TT and FF at every level; the top's worst 48.6 ps at SS | `signoff run`, clocks check |
| clock latency | top registers about 450 ps at FF or less | top 370.5-432.6 ps at FF, mean 396.3; tile 270.7-302.3 ps, mean 285.2 | doc/integration.rst, Clock |
| read latency, every bank | at most 12 cycles, equal for all banks | 9, 9, 9, 9 on RTL and in all 48 gate-level runs of the top's final netlist (release 1.0: 10) | `signoff run` bench and gatesim; make -f mk/bench.mk sim |
| throughput, step cycles x 4 / entries | at most 1.0 | 40 x 4 / 160 = 1.00; 64.00 cycles a step at 64 entries on banks 0 and 1 with the two first-fired entries sent last; with each step in the exact reverse of its fire order 64.00 (release 1.0: 64.50) | testbench run test=workload; make throughput-reverse |
| size | about 115,000 cells, NUM_PORTS 160 to 256 | 114,985 synthesized at NUM_PORTS 160 | first synthesis, commit 1b37bb0 |
| SRAM macros | 53 | 53 (32 bank, 20 staging, 1 table) | RTL |
| utilization, tiles and scheduler | 56% at the start | 55.8% and 55.9% at the floorplan | doc/plan.rst, Floorplan |
| outline | aspect ratio at most 1.2:1; die areas within the locked goals | 1.17 (355.8 x 305.4 um); 108,636, 17,190.2 and 13,829.1 um2 | `signoff run`, goals |
| SLVT share | at most 32% per level | tile 0%, sched 0.2% (127 of 52,369 cells), top 0% | scripts/check_vt.tcl, make checks |
| static IR drop | 1% per level, 2% in all | tile 0.73% VDD, 0.82% VSS; sched 0.23%; top 0.39% and 0.39% | `signoff run`, ir check |
| scan chains, balanced per partition | within one flop | tile 1,089 and 1,088 x 3, sched 1,925 and 1,924 x 3 | build/<level>/chains.txt |
| DRC, LVS | clean | pass at every level (DRC on sampled windows: tile 40 of 200, sched 36 of 150, top 224 of 1,116) | `signoff run` |
| scan chains flushed | every chain of every level | tile 4, sched 4 and top 24 chains pass on the final netlists | make scan-sim |
| four-state simulation | no control output unknown after reset | pass (1,520 samples of 11 outputs) | make xprop |
| coverage | 90% of lines and branches | 100% at every level | `signoff run`, coverage check |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of every level | built and read back, every check passes | make handoff, make check-handoff (runs/handoff.rst) |

## Open items

| item | state |
|---|---|
| control reset at fast ctl_clk | a request cut by a control reset keeps its fields and answer only while the ctl_clk period exceeds three clk periods; at ctl_clk 0.9 ns a probe bench saw the next request take the dropped one's answer (doc/design_review.rst, C2) |
| surviving mutants | two macro clock inversions that no legal input shows (top 8, sched 4); six tile mutants of the latency-9 RTL (20, 29, 30, 95, 105, 107) recorded as equivalent, each argument held by an RTL assertion, a cover count in the reset-in-traffic run or the macro model test (runs/mutants.rst, Equivalent tile mutants); tile mutant 94 is caught by the strict reverse lane order |
| tile insertion | 285.2 ps mean at FF, over the 200 ps aim; its floor is the east end's 8 stages (runs/clock-distribution.rst) |
| partition budgets | on the layouts of release 1.2 the budgets in force lie inside their windows in 9 of 10 classes; the minimum window of the tile's lane outputs is empty, and the crossing passes flat timing (doc/floorplan.rst, Release 1.2 layouts) |
| ECO route | the incremental route of an ECO round can stop on DRT-1231 at a register that the round did not touch, and the round is run again with the wires around it cleared (in the builds of release 1.2 the top's first round once, at lane_in_data[720], 23 minutes, and the tile's second round once, at u_intake.g_side[1].data_q[198]); the cause in the router is not known |
| drop share and mirroring | the plan gives the chip's grid no share of the 2% drop, and no mirrored copy of the engine has been built (doc/integration.rst, Open items) |

## Running it

The CI entry is `.ci/run`, which installs what it uses and runs the test
command:

    make test

It runs `signoff lock`, the macro model test, the function checks (lock, design, bench, mutants)
of every level with coverage at the top, the flow through placement of ume_tile and ume_sched with
the own floorplan, utilization and Vt checks, synthesis of ume_top, and `signoff run --early` on
the two placed partitions and on the top's synthesized netlist. The top's floorplan and pin
checks (its pin sides and the south-to-north order of the lanes) run in `make signoff` only.
Other targets:

| target | does |
|---|---|
| `make place-<level>` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make check-<level>` | own checks of Vt share, utilization and floorplan |
| `make -f mk/bench.mk sim` | the testbench, all runs, with Verilator directly, and the hit count of each cover point of the tile in each run |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make macro-models` | the testbench of the three SRAM macro models: writes, reads, masks, deselected cycles and the old word returned in a write cycle |
| `make xprop` | four-state simulation (Icarus) of the synthesized netlists: no control output unknown after reset |
| `make scan-sim` | shift simulation through every scan chain of every level |
| `make throughput-reverse` | the workload run with every full-bank step sent in the exact reverse of its fire order (THROUGHPUT_TAIL=N sends the N first-fired entries last); fails when a step after the first four takes more than 64 cycles |
| `make flat-timing` | flat timing of both levels with joined parasitics, at SS and FF in both modes; in shift mode the scan enable's constant is put on the scan registers' SE pins, since OpenSTA passes no edge through a clock gate whose SE is held at 1 |
| `make budgets` | after `make flat-timing`: each class of partition ports, its window between the partition's own bound and the outside's, and its budget (doc/floorplan.rst) |
| `make bus-plan` | the bus plan's measured figures from the top's database |
| `make signoff` | every level to GDS, `signoff run` on each, then the own checks |
| `make handoff` | the hand-off views of every level in build/handoff/ (GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, manifest) |
| `make check-handoff` | reads every view back with the tool that consumes it and times ume_top from its hand-off netlist, SPEF and SDC |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD, Yosys with
read_slang, Verilator, the ASAP7 platform of OpenROAD-flow-scripts (found
through FLOW_HOME), GNU make and, for `make model`, rumur.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| models/ | behavioural models of the three SRAM macros and of the clock-gate cell |
| model/ | the reference model |
| tb/ | the self-checking testbench |
| murphi/ | protocol models of staging and the bank pipeline |
| constraints/ | SDC by level and mode |
| flow/ | one Yosys or OpenROAD script per stage |
| scripts/ | own checks, flat timing with its boundary clock report, partition budgets, the clock tree record, hold degradation, hold cell count, pin map and the layout picture |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for sign-off |
| doc/ | plan, interface, floorplan, design review, protocol models, integration notes, bus plan |
| runs/ | run table and records |
