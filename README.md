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

**Status: not signed off.** Every level was rebuilt by make in the second
pass, routed with no router violation and streamed to GDS. The partitions
went through an ECO stage that balances the tile's clock groups on extracted
parasitics, repairs the last misses and routes the whole block again
(runs/eco-route.rst). `signoff run` gives SIGNOFF OPEN for the tile (24
checks passed; setup, hold, port skew and slew misses) and for the scheduler
(26 passed; setup -0.14 ps on one endpoint and hold -2.9 ps at FF on five).
The top was rebuilt against those views. Its own ECO did not converge, so its
layout is its route stage's. It misses hold at its inputs and on the tiles'
return lanes by up to 227 ps at SS, which follows from its registers' clock
latency of 700 to 900 ps at FF (runs/top-second.rst). The misses are listed in signoff/pending and below.

RTL freeze: the RTL is frozen at commit 1b37bb0, the last change to rtl/.
After it, an RTL change needs a reason from a report, a review or a failing
test, and the outline of every level is fixed (doc/plan.rst, Floorplan).

## Targets and results

Figures of the second pass come from the layouts that make built with the flow
of commit 95e6637 (the partitions' ECO stage as committed in 67e622a).

| target | specification | result | source |
|---|---|---|---|
| core clock, SS, extracted | 1.176 ns, no setup violation | tile -63.2 ps on the lane_out_valid output and -16.7 ps inside on 3 endpoints; sched -0.14 ps on 1 endpoint; top meets setup; flat -16 ps (the tile's path) | `signoff run`, runs/signoff.csv; runs/eco-route.rst, runs/flat-timing.rst |
| hold, SS and FF, extracted | no violation | tile -15.8 ps at FF on 39 endpoints and -9.1 ps at SS; sched -2.9 ps at FF on 5 inputs; top -227 ps at SS on 2,698 endpoints; flat -349 ps at SS at the top's lane inputs | runs/eco-route.rst, runs/top-second.rst, runs/flat-timing.rst |
| read latency, every bank | at most 12 cycles, equal for all banks | 10, 10, 10, 10 on RTL and in all 48 gate-level runs of each level's final netlist of the second pass (tile, scheduler, top; the other levels as RTL) | `signoff run` bench and gatesim, runs/signoff.csv |
| throughput, step cycles x 4 / entries | at most 1.0 | 40 x 4 / 160 = 1.00 | testbench run test=workload, runs/signoff.csv |
| size | about 115,000 cells, NUM_PORTS 160 to 256 | 114,985 synthesized at NUM_PORTS 160 | first synthesis, commit 1b37bb0 |
| SRAM macros | 53 | 53 (32 bank, 20 staging, 1 table) | RTL |
| utilization, tiles and scheduler | 56% at the start | 55.8% and 55.9% at the floorplan | doc/plan.rst, Floorplan |
| outline aspect ratio | at most 1.2:1 | 1.17 (355.8 x 305.4 um) | doc/plan.rst, Floorplan |
| SLVT share | at most 32% per level | 0% (LVT only) | scripts/check_vt.tcl |
| static IR drop | 1% per level, 2% in all | tile and sched pass; top 0.40% (VDD) and 0.38% (VSS) with the M7 straps on the tiles' centre lines (2.9% and 3.4% in the first pass) | `signoff run`; runs/top-ir.rst |
| scan chains, balanced per partition | within one flop | tile 1,093 x 3 and 1,092, sched 1,925 and 1,924 x 3 | build/<level>/chains.txt |
| DRC, LVS | clean | DRC and LVS pass at every level on the second pass's layouts (the top's DRC on 224 sampled windows) | `signoff run` |
| scan chains flushed | every chain of every level | tile 4, sched 4 and top 24 chains pass on the second pass's final netlists | make scan-sim |
| four-state simulation | no control output unknown after reset | pass (1,520 samples of 11 outputs) | make xprop |
| coverage | 90% of lines and branches | 100% at every level | `signoff run --only coverage`, in CI at the top |

## Open items

| item | state |
|---|---|
| ECO new nets | the ECO's repairs take the wires of the nets that they create or change as wire load, so long nets stayed unbuffered (tile slew misses on 23 pins) and the new clock leaf buffers came out 50 to 70 ps late (tile port skew and lane_out_valid setup); these nets need placement parasitics in the ECO (runs/eco-route.rst) |
| tile and scheduler hold | the ECO repairs hold to +5 ps in its own view, which left -15.8 ps in the tile and -2.9 ps at the scheduler's edge record inputs at sign-off; the margin must cover the full route that follows |
| top clock latency | the top's registers sit at 700 to 900 ps at FF behind the partitions' insertion, so every input pays about a tenth of that to the derates, and its hold misses at the inputs and at the tiles' return paths (runs/top-second.rst) |
| top ECO | its clock balance and 7,188 hold cells crowded the spine and the route did not converge (44,709 violations after the first pass), so the top's ECO is held back (eco_repair_ume_top) |
| bus plan | segment figures are from the second pass's top without its ECO (doc/bus_plan.rst) |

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
| `make flat-timing` | flat timing of both levels with joined parasitics, at SS and FF in both modes |
| `make bus-plan` | the bus plan's measured figures from the top's database |
| `make signoff` | every level to GDS, `signoff run` on each, then the own checks |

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
