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

**Status: not signed off.** Every level is routed with no router violation
and streamed to GDS, and each has had a full `signoff run` in both modes
(SIGNOFF FAIL at every level). The tile was rebuilt in the second pass with
its clock gates copied and its clock groups balanced on global route
parasitics, which brought its hold miss at FF from -114 to -46 ps. The
scheduler and the top keep the layouts of the first pass, and the top has not
yet been rebuilt against the new tile's views. Flat timing across both levels
has run on the extracted layouts. The misses are listed in signoff/pending and
below.

RTL freeze: the RTL is frozen at commit 1b37bb0, the last change to rtl/.
After it, an RTL change needs a reason from a report, a review or a failing
test, and the outline of every level is fixed (doc/plan.rst, Floorplan).

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock, SS, extracted | 1.176 ns, no setup violation | tile +12.9 ps; sched -23.5 ps on 5 endpoints; top -98.5 ps on one scan input path (first pass); flat -23 ps (the sched's path) | `signoff run`, runs/signoff.csv; runs/clock-groups.rst, runs/flat-timing.rst |
| hold, SS and FF, extracted | no violation | tile -45.7 ps at FF and -58.2 ps at SS (was -114 ps at FF); sched -2.4 ps on 3; top -144 ps on 3,005 (first pass); flat -163 ps at FF at the top's lane inputs | runs/clock-groups.rst, runs/flat-timing.rst |
| read latency, every bank | at most 12 cycles, equal for all banks | 10, 10, 10, 10 on RTL and in all 48 gate-level runs of each level's final netlist (tile, scheduler, top; the other levels as RTL) | `signoff run` bench and gatesim, runs/tile-signoff.rst |
| throughput, step cycles x 4 / entries | at most 1.0 | 40 x 4 / 160 = 1.00 | testbench run test=workload, runs/signoff.csv |
| size | about 115,000 cells, NUM_PORTS 160 to 256 | 114,985 synthesized at NUM_PORTS 160 | first synthesis, commit 1b37bb0 |
| SRAM macros | 53 | 53 (32 bank, 20 staging, 1 table) | RTL |
| utilization, tiles and scheduler | 56% at the start | 55.8% and 55.9% at the floorplan | doc/plan.rst, Floorplan |
| outline aspect ratio | at most 1.2:1 | 1.17 (355.8 x 305.4 um) | doc/plan.rst, Floorplan |
| SLVT share | at most 32% per level | 0% (LVT only) | scripts/check_vt.tcl |
| static IR drop | 1% per level, 2% in all | tile and sched pass; top 2.9% (VDD) and 3.4% (VSS) at tile 3 in the first pass, 0.31% and 0.33% with the offset M7 straps in a scratch build not yet made by make | `signoff run`; runs/top-ir.rst |
| scan chains, balanced per partition | within one flop | tile 1,093 x 3 and 1,092, sched 1,925 and 1,924 x 3 | build/<level>/chains.txt |
| DRC, LVS | clean | DRC and LVS pass at every level (the top's DRC on 224 sampled windows) | `signoff run` |
| scan chains flushed | every chain of every level | tile 4, sched 4 and top 24 chains pass on the final netlists | make scan-sim |
| four-state simulation | no control output unknown after reset | pass (1,520 samples of 11 outputs) | make xprop |
| coverage | 90% of lines and branches | 100% at every level | `signoff run --only coverage`, in CI at the top |

## Open items

| item | state |
|---|---|
| tile clock | gates copied and groups balanced on global route parasitics (runs/clock-groups.rst); hold still misses at the staging register files' write data at FF and between intake and side registers at SS, and the intake registers are 95 ps early at SS against the port skew limit, since the groups are balanced at FF only |
| ECO stage | it now clears the wires of the pins that the router stops on (DRT-1231) and routes again, but the tile's third pass stopped on another scan pin and the scheduler's second round did not converge, so neither level carries its ECO repairs (runs/eco-route.rst) |
| top rebuild | the top has not been rebuilt against the second pass's tile; its tree, hold and port skew follow from the tile's insertion delay |
| top hold | 7,106 hold buffers from the tree stage, and -144 ps left at the lane inputs at FF (runs/top-route.rst); more repair in the route stage congested its global route (GRT-0232) |
| top IR drop | fixed in flow/pdn.tcl by offsetting the M7 straps to where the check loads each tile, shown in a scratch build only (runs/top-ir.rst) |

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
