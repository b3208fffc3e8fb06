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

![ume_top after placement](doc/pictures/ume_top.png)

The picture shows ume_top after placement: the four tiles stacked from bank 0
in the south, the scheduler east of tiles 1 and 2, the lane spine along the
west edge and the control and edge-intake logic in the north-east corner.

**Status: not signed off.** Every level is placed and its scan chains are
stitched. Both partitions have a clock tree and a global route with no
overflow; detailed routing has not completed on any level, so there is no GDS
and no full sign-off run yet. The open items are listed in signoff/pending
and below.

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock, SS | 1.176 ns (placed: within 5%, slack >= -0.059 ns) | placed: tile +0.041, sched +0.033, top +0.133 ns | runs/runs.csv run 8, commit abd2627 |
| core clock after the tree and global route, SS setup / FF hold | no violation | tile +0.019 / -0.090 ns, sched +0.011 / +0.005 ns (global-route parasitics) | runs/runs.csv runs 15 and 23, commit 292af4f |
| read latency, every bank | at most 12 cycles, equal for all banks | 10, 10, 10, 10 (RTL) | testbench, every run, `signoff run --only bench`, commit 7c6650a |
| throughput, step cycles x 4 / entries | at most 1.0 | 40 x 4 / 160 = 1.00 | testbench run test=workload, commit 7c6650a |
| size | about 115,000 cells, NUM_PORTS 160 to 256 | 114,985 synthesized at NUM_PORTS 160 | first synthesis, commit 1b37bb0 |
| SRAM macros | 53 | 53 (32 bank, 20 staging, 1 table) | RTL |
| utilization, tiles and scheduler | 56% at the start | 55.8% and 55.9% at the floorplan | doc/floorplan.rst, run 8, commit abd2627 |
| outline aspect ratio | at most 1.2:1 | 1.17 (355.8 x 305.4 um) | doc/floorplan.rst, run 8, commit abd2627 |
| SLVT share | at most 32% per level | 0% (LVT only) | scripts/check_vt.tcl, run 8, commit abd2627 |
| static IR drop | 2% in all, 1% per level | not measured yet | |
| scan chains, balanced per partition | within one flop | tile 1,093 x 3 and 1,092, sched 1,925 and 1,924 x 3 | build/<level>/chains.txt, doc/floorplan.rst |
| setup and hold, both modes, extracted | no violation | not measured yet (no routed layout) | |
| DRC, LVS | clean | not run yet | |

## Open items

| item | state |
|---|---|
| tile detailed routing | stops with DRT-0255 on 21 to 26 SRAM data pins in the column pin channels; cause not found (runs/routing.rst) |
| tile hold at FF | -90 ps on the intake registers after global route, no hold ECO yet |
| scheduler detailed routing | not finished |
| top clock tree and routing | waits for routed partitions; a trial on views from the partitions' clock tree stage stopped at the hold buffer limit (runs/top-clock-tree.rst) |
| sign-off, flat timing, bus plan, latency on the final netlist | wait for routed levels; the scripts exist (make flat-timing, make scan-sim) |

## Running it

The CI entry is `.ci/run`, which installs what it uses and runs the test
command:

    make test

It runs `signoff lock`, the function checks (lock, design, bench, mutants)
of every level, the flow through placement of every level with the own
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
| `make flat-timing` | flat timing of both levels with joined parasitics, at SS and FF in both modes |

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
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions for sign-off |
| doc/ | plan, interface, floorplan, design review, protocol models |
| runs/ | run table and records |
