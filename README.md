# Ergene-UME

Ergene-UME is the user-memory engine of an emulator compute chip. It holds
64 KB of user memory in four banks of 512 words of 256 bits and serves up to
160 compiled memory ports (NUM_PORTS) on 16 emulated clocks. Once per
emulation step the clock-event unit sends an edge record, and every bank fires
its active ports in rank order, one per cycle. Read data returns to the fabric
exactly 10 cycles after each pick, on every bank. The design is SystemVerilog
RTL, implemented in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with an own Yosys and
OpenROAD flow, and hardened in three levels: ume_tile (placed four times),
ume_sched and the top ume_top.

![ume_top after routing](doc/pictures/ume_top.png)

The picture shows the routed ume_top: the four tiles stacked from bank 0 in
the south, the scheduler east of tiles 1 and 2, the lane spine along the west
edge and the control and edge-intake logic in the north-east corner.

**Status: not signed off.** All three levels were built from synthesis on
an empty build folder with the flow of commit 70f634c (runs/repair-vt.rst).
Both partitions give SIGNOFF PASS: ume_tile with 28 checks passed (setup
+36.4 ps at SS, hold +4.4 ps at FF, 74.6 mW) and ume_sched with 28 passed
(setup +10.5 ps, hold +1.3 ps, 6.5 mW). The top, built against them, gives
SIGNOFF FAIL with 28 checks passed (setup +51.1 ps at SS, hold +11.9 ps at FF,
313.9 mW, DRC and LVS among them). Its one failure is the pending row of its
levels check, which no longer had a miss under it. The row was removed and the levels check passed alone
(`--only levels`); the full run was not repeated. Flat timing of the three levels passes in all four runs (func and
shift, SS and FF; +14 ps setup and +3 ps hold for the whole). The closing
`make signoff` did not run as one piece: it stopped at the scheduler's final
stage (DPL-0050, fixed in commit 70f634c), and the remaining stages and runs
were made by their own make targets and `signoff run`. A throughput miss is
open: with every lane sending a full bank's 64 operands in the exact reverse
of their fire order, every second step takes 65 cycles instead of 64 (make
throughput-reverse, runs/throughput-reverse.rst). Every miss is listed in
signoff/pending and below.

The scheduler now closes because setup repair may choose SLVT cells there
(0.4% of its cells), and an ECO round of the scheduler first tries Vt swaps
alone, which keep every wire. Its global route stage came out at +15.4 ps
(-1.0 ps on LVT alone) and its route at +8.9 ps (-15.6 ps). The tile is
unchanged and repeats its earlier figures stage by stage. Its ECO's incremental
route stops once a round on DRT-1231 at a register that the round did not
touch, and each round is run again with the wires around that register
cleared, as make runs it.

The partitions' port budgets are derived from flat timing of the third
pass's layouts, class by class (doc/floorplan.rst, Partition port budgets;
runs/partition-budgets.rst). On the layouts of commit 70f634c, `make budgets`
finds two classes whose minimum budget in force lies outside the derived
window (tile lane out and scheduler edge out); the budgets were not changed.

RTL freeze: the RTL is frozen at commit 1b37bb0, the last change to rtl/.
After it, an RTL change needs a reason from a report, a review or a failing
test, and the outline of every level is fixed (doc/plan.rst, Floorplan).

## Targets and results

Figures come from the layouts of every level built with the flow of commit
70f634c, their `signoff run` and the project's own checks on them
(runs/signoff.csv, runs/repair-vt.rst), except where a row names another
pass.

| target | specification | result | source |
|---|---|---|---|
| core clock, SS, extracted | 1.176 ns, no setup violation | tile +36.4 ps; sched +10.5 ps; top +51.1 ps; flat: every boundary class meets setup, the whole +14 ps | `signoff run`, runs/signoff.csv; runs/clock-distribution.rst |
| hold, SS and FF, extracted | no violation | tile +4.4 ps at FF; sched +1.3 ps at FF; top +11.9 ps at FF; flat: every boundary class meets hold (tile 1 to spine +6 ps at FF, the closest), the whole +3 ps at FF | runs/signoff.csv, runs/clock-distribution.rst |
| port budgets and skew | port registers within 58.8 ps of the mean at every corner | tile, sched and the third pass's top pass at SS, TT and FF (before its ECO the top had 167 of 3,509 over at SS) | `signoff run`; scripts/clock_report.tcl |
| clock latency | top registers about 450 ps at FF or less | tile 270.6-302.1 ps at FF (was 342-423); top registers 344.9-430.9 ps at FF, mean 393.6, on the extraction before its ECO (was 706-918) | runs/clock-distribution.rst |
| read latency, every bank | at most 12 cycles, equal for all banks | 10, 10, 10, 10 on RTL and in every gate-level run of the tile's and the scheduler's netlists of commit 70f634c and the top's third pass netlist | `signoff run` bench and gatesim, runs/signoff.csv |
| throughput, step cycles x 4 / entries | at most 1.0 | 40 x 4 / 160 = 1.00; 64.00 cycles a step at 64 entries on banks 0 and 1 with the two first-fired entries sent last; 64.50 (1.008) on RTL when each step is sent in the exact reverse of its fire order | testbench run test=workload, runs/signoff.csv; make throughput-reverse, which fails |
| size | about 115,000 cells, NUM_PORTS 160 to 256 | 114,985 synthesized at NUM_PORTS 160 | first synthesis, commit 1b37bb0 |
| SRAM macros | 53 | 53 (32 bank, 20 staging, 1 table) | RTL |
| utilization, tiles and scheduler | 56% at the start | 55.8% and 55.9% at the floorplan | doc/plan.rst, Floorplan |
| outline | aspect ratio at most 1.2:1; die areas within the locked goals | 1.17 (355.8 x 305.4 um) | doc/plan.rst, Floorplan |
| SLVT share | at most 32% per level | tile 0%, sched 0.4% (201 of 52,597 logic cells, from setup repair), top 0% | scripts/check_vt.tcl, make checks |
| static IR drop | 1% per level, 2% in all | every level passes | `signoff run`; runs/top-ir.rst |
| scan chains, balanced per partition | within one flop | tile 1,093 x 3 and 1,092, sched 1,925 and 1,924 x 3 | build/<level>/chains.txt |
| DRC, LVS | clean | pass at every level (DRC on sampled windows: tile 40 of 200, scheduler 36 of 150, top 224 of 1,116) | `signoff run` |
| scan chains flushed | every chain of every level | tile 4, sched 4 and top 24 chains pass on the final netlists | make scan-sim |
| four-state simulation | no control output unknown after reset | pass (1,520 samples of 11 outputs) | make xprop |
| coverage | 90% of lines and branches | 100% at every level | `signoff run --only coverage`, in CI at the top |

## Open items

| item | state |
|---|---|
| partitions | both SIGNOFF PASS on layouts of commit 70f634c; `make signoff` stopped at the scheduler's final stage (DPL-0050, fixed in that commit), after which each partition was finished by its own make target and run by `signoff run --record` (runs/repair-vt.rst) |
| top | built against the partitions of commit 70f634c and run by `signoff run`: SIGNOFF FAIL with 28 passed, failed only on its stale levels row, which was removed (the full run was not repeated); its own placement check fails on the 1 um keep-out around the partitions (signoff/pending, check-floorplan) |
| ECO route | the tile's incremental route stops once a round on DRT-1231 at a register that the round did not touch (u_intake.staged[14]/SI, then g_column[0].u_column.merge_mask[18]/SE), and each round is run again with the wires around it cleared, which takes as long again (about 50 minutes); the cause in the router is not known. The scheduler routes every net again instead, 90 minutes a round |
| closing run | the closing `make signoff` from a clean checkout has not run as one piece; in this build the partitions took 3.4 (scheduler) and 3.6 hours (tile) of stage time to their final stage, the top 42 minutes, and the sign-off runs 13 to 28 minutes each |
| hand-off and release | views and their read-back check in place (make handoff, make check-handoff) but not yet run on the layouts of commit 70f634c; integration notes and bus plan still on earlier figures; budgets not refreshed; release not done |
| surviving mutants | two macro clock inversions that no legal input shows; four tile mutants (a width bit, two reset mutants, the intake's same-row reduction) that no legal input reaches (runs/mutants.rst) |
| throughput, reversed lane | with each step sent in the exact reverse of its fire order at 64 entries a bank, every second step takes 65 cycles on RTL (64.50 a step, 1.008), because the lane's operands for a step can be written only from cycle 64 of the step two before and the last of them, slot 0, is staged one cycle after its pick is due; `make throughput-reverse` checks it and fails, and the testbench's workload run sends the two first-fired entries last and takes 64.00 (run record Full banks with a reversed lane) |
| tile insertion | 285 ps mean at FF, over the 200 ps aim; its floor is the east end's 8 stages (runs/clock-distribution.rst) |

## Running it

The CI entry is `.ci/run`, which installs what it uses and runs the test
command:

    make test

It runs `signoff lock`, the function checks (lock, design, bench, mutants)
of every level with coverage at the top, the flow through placement of every level with the own
floorplan, utilization and Vt checks, and `signoff run --early` on each
placed database. Other targets:

| target | does |
|---|---|
| `make place-<level>` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make check-<level>` | own checks of Vt share, utilization and floorplan |
| `make -f mk/bench.mk sim` | the testbench, all runs, with Verilator directly |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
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
