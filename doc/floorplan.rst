Ergene-UME floorplan
====================

The engine is built as three levels. Four copies of ume_tile are stacked from
south to north with bank 0 in the south. Each reaches the spine strip on the
west edge of ume_top, which holds the lane registers of its bank. u_sched sits
in the east column level with tiles 1 and 2. The corner box above it holds the
edge intake, the control port and the reset synchronizers, and the one below
is kept for the scan port logic and top repeaters. The outlines of the tile and the scheduler were derived from
the area of their scan netlists at 56% utilization when the RTL was frozen, and the top is sized from
the placed partitions.

All sizes below are in um and were measured on the RTL of release 1.0. The
partitions' widths are frozen at those figures (core_sites in flow/ume_tile.tcl
and flow/ume_sched.tcl), because the die areas are limited and the top's
floorplan follows the tile's outline, so a later netlist changes the
utilization and not the outline. The tile netlist of release 1.1 holds 2,387.0
um2 of cells, 55.8% at the floorplan as before.

Partition outlines
------------------

A partition's core area is the cell area of its scan netlist plus its macro
area, divided by 0.56. The height is set by the stack of tiles, so the width
follows from the area. Each core is rounded up to whole rows (0.27) and sites
(0.054) and is surrounded by a margin of two rows, which keeps the edge rails
and their vias inside the die.

=========  ========  ========  =============  =============  ===========
partition  cells     macros    core           die            utilization
=========  ========  ========  =============  =============  ===========
ume_tile   2,387.9   7,022.4   240.1 x 70.2   241.2 x 71.3   55.8%
ume_sched  7,234.4   351.1     93.4 x 145.3   94.5 x 146.3   55.9%
=========  ========  ========  =============  =============  ===========

Cells and macros are in um2 and utilization excludes the tap cells, which add
0.8 points in the tile and 0.4 in the scheduler. The tile height of 70.2 holds
a bank SRAM (42.0) above a datapath band of 28.2, and two staging register
files (2 x 33.6). The scheduler core is 145.0 high before rounding to rows, so
that its die spans two tile dies and the channel between them (147.6) less
1.2 um.

The scheduler is 2.2 times as wide as the 42 um first planned, because its
scan netlist holds 7,697 flops and 51,800 cells against the 19,000 cells
estimated. Its width sets the east column and, through it, the aspect ratio of
the die.

Tile
----

The tile is laid out along its data flow from west to east. The lane pins and
the intake logic take the first 22 um, since the intake's 1,600 flops and
their multiplexers need about 1,000 um2. The staging register files follow in
three stacks. The first stack stands in R0 with its pins facing the intake.
The second (MY) and third (R0) face an 8 um staging channel between them.
The eight bank SRAMs form four columns along the north edge, each column a
pair of SRAMs (row 0 in MY on the west, row 1 in R0 on the east) around an
8 um pin channel that holds the column's output register, merge and
forwarding. The datapath band runs along the south under the columns, and the
last 4 um on the east hold the fire, staged and configuration registers.

The smallest width that fits the macros is

  22 + 3 x 8.36 + 2 + 8 + 4 x (2 x 16.72 + 8) + 4 x 2 + 4 = 234.8

with 2 um between columns. At the frozen width of 240.1 the space between
columns is 3.3. The columns are spread evenly over the width, and the
floorplan stops with an error when the gaps fall below twice the halo.

Every SRAM is moved by less than half a track so that its pins lie on the M4
and M5 tracks. Placed at an arbitrary origin, their M4 pins lay between
tracks, and detailed routing could not reach some of them (DRT-0419 and
DRT-0255).

The SRAMs are found by master name and ordered by the numbers in their
instance names, which gives column-major order for the bank
(g_column[c].u_column.g_row[r]) and puts the address file first among the
staging files.

Scheduler
---------

The base and width SRAM stands in R0 at the north-east corner, its pins
facing the table logic and its top near the table access pins on the north
edge. The rest of the outline is standard cells.

The fire, staged and cfg_valid bits of bank b take the b-th quarter of the
west edge from the south, which faces tile b at the top (tiles 0 and 3 lie
beyond the scheduler's south and north ends). The shared configuration bits,
clock and reset take the rest of the west edge.

Top
---

================  ============================================
region            size
================  ============================================
die               355.8 x 305.4 (aspect 1.17)
spine strip       14 wide, west edge, full height
tiles             241.2 x 71.3 each, 5 apart, 2 from the north and south edges
u_sched           94.5 x 146.3, east, centred on the channel between tiles 1 and 2
corner boxes      94.5 x 79 north-east and south-east
channels          5 between tiles and between the tiles and u_sched
================  ============================================

The die width is the spine, a tile, a channel and u_sched, and the height is
four tiles, three channels and 2 at each edge, plus the two-row margin. The
aspect ratio is within 1.2 only while the scheduler stays below about 105 um
wide.

Keep-outs, rows and taps
------------------------

Every macro, and every partition at the top, has a halo of 1 um that holds no
rows. Tap cells stand every 25 um in each row and at both ends of each
row segment, which keeps every cell within the 30 um that the kit allows.
A row segment that receives no tap is removed, because a cell placed there
would have no well tie.

Pins
----

Pins sit on M4 and M6 on the west and east edges and on M5 on the north edge,
at least two tracks apart.

=========  =====  ========================================================
level      edge   ports
=========  =====  ========================================================
ume_tile   west   lane_in_*, lane_out_*, clk, rst_n
ume_tile   east   fire_*, staged_*, cfg_*, scan_*
ume_sched  west   fire_*, staged_*, cfg_*, clk, rst_n
ume_sched  north  edge_*, step_done, tbl_*
ume_sched  east   scan_*
ume_top    west   fab_in<b>_*, fab_out<b>_*, each within the span of tile b
ume_top    north  edge_*, step_done, reg_*, clk, rst_n, ctl_clk, ctl_rst_n, above u_sched
ume_top    east   scan_*
=========  =====  ========================================================

Power grid
----------

=====  ===========  ===============  =======  =====================================
layer  width        pitch            offset   use
=====  ===========  ===============  =======  =====================================
M1     0.018        0.54             0        rails
M2     0.018        0.54             0        rails
M5     0.12         5.4              0.3      straps, also over the macros' M4 stripes
M6     0.288        5.4              0.513    straps and the partitions' supply pins
M7     0.544        10.8             2.0      top only, joins the partitions' M6
=====  ===========  ===============  =======  =====================================

The partitions route on M1 to M6 and the top on M1 to M7. Nothing is drawn on
M8 or M9, which carry the chip's grid. The V6 cuts between M6 and M7 are
placed at a pitch of 0.078, because the default arrays break the cut spacing.

Scan chains
-----------

Every flop is a scan flop, and the chains are stitched after placement by
location. Each partition has four chains on scan bits 3 to 0 of its own ports,
of equal length within one flop. The top has three chains of its clk flops on
scan bits 22 to 20 and one chain of its ctl_clk flops on bit 23, and its scan
bits 19 to 0 reach the partitions (tile b on bits 4b+3 to 4b, the scheduler on
bits 19 to 16).

The flops of one clock are ordered along a serpentine of horizontal bands
10 um high. The flops behind one clock gate are kept together, and the groups
follow each other by their centres, because a link between two gated
branches sees their skew and needs hold buffers. The order is then cut into
equal parts, and the flop of each part nearest to its scan_out pin is moved to
the end of the chain. A synchronizer's first stage is always followed by its
own second stage, so no chain ends on a first stage and no first stage feeds
another flop. SDFH has only QN, so every stage inverts the shifted bit.

=========  ======  =======  ========  ============================
level      chains  clock    length    order
=========  ======  =======  ========  ============================
ume_tile   0-3     clk      1,089     build/ume_tile/chains.txt
ume_sched  16-19   clk      1,925     build/ume_sched/chains.txt
ume_top    20-22   clk      1,200     build/ume_top/chains.txt
ume_top    23      ctl_clk  86        build/ume_top/chains.txt
=========  ======  =======  ========  ============================

The scheduler's lengths are 1,925, 1,924, 1,924 and 1,924, the tile's other
three chains have 1,088 and the top's chain 22 has 1,199. Each chain in the order file starts with a line that gives its
bit, clock, ports and length, followed by its flops from scan_in to scan_out.

Clock tree
----------

The scheduler's tree is built by clock_tree_synthesis with BUFx12 at the root
and BUFx4 to BUFx12 below it, and the clock wires are estimated on M5. In
every partition the SRAM and register file clock pins are kept off the tree
builder, which would put them on a tree of their own. Afterwards each macro
gets a BUFx8, driven from the net above the leaf buffer nearest to its clock
pins, so it sees the latency of the registers around it.

In the tile every clock gate is copied for each cluster of at most 16 of its
registers (or within 10 um), and each copy, sized to ICGx3, drives its
registers with no tree below it, so a gated register is reached through one
gate. The pin drives two entry buffers: a BUFx24 whose tree serves every sink
east of the staging stacks and a BUFx12 whose tree serves the 87 sinks west of
them, so that no clock net crosses the stacks. The west tree takes one chain
of delay buffers at its entry. The groups are then balanced by whole BUFx4
stages to the latest group, the count being the mean of what FF and SS ask
for, first on placement parasitics, again on the route stage's global route
and again in the ECO on extracted parasitics. Before each balance a group that
stands more than 10 ps above the latest 2% of groups loses the delay buffers
of an earlier balance. On the third pass's final extraction the tile's
registers lie at 270.6 to 302.1 ps at FF and 442.6 to 494.9 ps at SS
(runs/clock-distribution.rst).

The top builds its own distribution (flow/top_clock.tcl). The clk pin stands
on the north edge above the spine. A trunk of BUFx16f runs down the spine to
the centre of the tiles' clock pins and splits into an H of two levels, so
every tile pin sees the same buffers and about the same wire. A branch from
the trunk's middle runs along the channel between tiles 2 and 3 to u_sched's
pin. Beside each tile's pin buffer the spine registers of that lane, and
beside u_sched's pin the north-east box's registers, hang in groups of their
own: input capture and output launch registers apart, clock gates and plain
registers apart. After the tree, u_sched's pin and then every group are
delayed until the group meets its partition's registers (pin arrival plus the
insertion of the partition's view), capture groups 20 ps (32 at SS) ahead and
launch groups 10 ps (16 at SS) behind, with delay stages that alternate
between two points 20 um apart so that they scale from FF to SS as tree
stages do.

The scheduler's reset from rst_n reaches every entry's clock gate and every
flop with a reset value. It is built as a tree of clusters of at most 16 loads
before the clock tree, each buffer at the centre of its loads, which gives two
levels behind the port buffer.

Timing is repaired after the tree at both corners, setup at SS with 15 ps of
margin and hold at FF with 5 ps (15 ps at the top), with scan_en free so that the shift paths
get hold buffers. The tile repairs hold from the route stage on, after its
second balance. The scan_en paths themselves exist only while shifting and
are not timed in the flow.

Routing
-------

Signals route on M2 up to the level's top layer (M6 in the partitions, M7 at
the top) and clocks from M4. Global routing holds back 10% of every layer.
The platform's 25% left over a thousand overflows in the tile beside the
staging stacks, where the lanes and the register files' data cross the stacks
on M6. Setup is repaired again on global route parasitics, and hold too in
the partitions, the tile with a margin of 17 ps that covers the loss from
global route to extraction on 99% of its near-critical endpoints
(runs/hold-margin.rst). The top repairs hold at its tree stage only, with the
platform's hold cells first and a margin of 15 ps. The router runs to at most
64 iterations. Filler and decap cells fill the rows after routing.

Cell flavours
-------------

Every level is synthesized, placed and clocked in LVT cells. Setup repair in
ume_sched may also choose SLVT cells, from the tree stage on, and nothing else
in the flow may (flow/kit.tcl, repair_vts). On LVT alone the scheduler's
global route repair stopped 26 ps short of its 25 ps margin on the pick
paths. The swap keeps a cell's footprint and pins, so an ECO round of the
scheduler first tries Vt swaps alone on its routed database and keeps every
wire where they clear each miss. The SLVT share of each finished layout is
checked against the limit of 32% (scripts/check_vt.tcl, make checks).

Partition port budgets
----------------------

Every partition port is registered on the side that drives it, so a path
between partitions runs from a register in one partition, over the top, to the
first register in the other. Each budget counts from the mean clock arrival at
the partition's own registers. The plan shared the 1,141 ps left of a cycle
after setup uncertainty as follows.

==============================================  ======
part                                            ps
==============================================  ======
driving partition, clock to output and pin      250
top wiring, u_sched to tile 0 or 3 (150 um)     150
receiving partition, pin to register            741
==============================================  ======

That gave every input a maximum delay of 400 ps and every output one of 891
ps, with minimum delays of 0. The scan ports keep these figures; in shift mode
every port has 40% of the 10 ns period on each side and a minimum of 0.

The functional ports have budgets derived from flat timing, first of the third
pass's layouts and then of release 1.0's (make flat-timing, then make budgets,
scripts/budgets.py). A
budget moves the partition's own slack at a port one for one: a minimum delay
b raises its hold slack by b - b0 from the slack s0 that the partition has at
the present budget b0, and a maximum delay lowers its setup slack alike. Flat
timing gives the slack S of the same crossing with the real outside. The
budgets at which both sides meet the port therefore lie in a window:

- minimum delay: from b0 - s0 (the partition's own bound, own slack 0) to
  b0 - s0 + S (the outside's bound, flat slack 0);
- maximum delay: from b0 + s0 - S (the outside's bound) to b0 + s0 (the
  partition's own bound).

A class of ports shares one budget, so the windows of all its ports, of the
four tiles and of the SS and FF corners are intersected, and the budget is the
middle of what remains, rounded to 5 ps towards the partition's side. Each side
then keeps half of the class's window. Where the windows of two ports of a
class do not overlap, the outside's bound is taken, since that is what flat
timing needs, and the partition repairs the rest. Run again on the layouts
built with the new budgets, the windows come out the same, as they should,
since they do not depend on the budget.

.. the table below is generated by scripts/budgets.py (make budgets) from the
   third pass's layouts

===============  =====  ================  ==============  ===  ==============  ===
class            ports  far side          min window      min  max window      max
===============  =====  ================  ==============  ===  ==============  ===
tile lane in     281    spine             -7.5 to 22.2    5    134.2 to 674.4  405
tile sched in    49     u_sched           -6.6 to 42.1    15   433.6 to 527.1  485
tile reset       1      top reset copies  -111.5 to 24.5  -45  87.0 to 426.4   260
tile lane out    266    spine             -40.4 / -99.1   -45  356.4 to 890.7  625
tile staged out  8      u_sched           -60.3 to 34.7   -15  531.6 to 976.3  755
sched edge in    143    top               2.9 to 4.5      3.5  163.3 to 467.3  320
sched staged in  32     tiles             -6.8 to 85.8    35   267.7 to 712.4  495
sched reset      1      top reset copies  -47.3 to 36.1   -10  72.5 to 432.4   255
sched tile out   106    tiles             -30.6 to 10.8   -10  854.4 to 902.6  880
sched edge out   36     top               -34.5 / -38.8   -40  296.2 to 966.8  635
===============  =====  ================  ==============  ===  ==============  ===

All figures are in ps. A window written "a / b" is empty: the partition's own
bound a lies above the outside's bound b. Both empty windows are outputs into
the top's registers, whose hold needs the data longer at SS than the partition
holds it at FF: the tile's lane outputs at FF are held at least 40.4 ps after
the tile's mean (lane_out_data[108]), while at SS the spine needs them 99.1 ps
after it (u_tile3, lane_out_data[63]). One budget serves every corner, so one
side has to repair. The scheduler's edge outputs take the outside's bound and
are held 40 ps. The tile's lane outputs first took it too (-100 ps): the
tile's global route stage then took 650 hold buffers and 7% more cell area, and
its incremental global route after them ran 68 minutes without ending and was
stopped. The third pass's top had put 803 hold cells on the same paths in the
spine, at 79.0% utilization, and routed clean (counted by scripts/hold_cells.tcl
on its final database). The lane outputs therefore take the tile's own bound,
-45 ps, and the top repairs the rest. With it the tile's global route stage
took 1,109 hold buffers for 5,047 endpoints under its margin of 17 ps, and ended in
29 minutes; why the first route ran so long was not traced.

The maximum delays follow the same rule. Where flat timing had room (the tile's
lane outputs had 553 ps of setup slack at SS into the spine), the partition's
budget is relaxed by half of it. The scheduler's edge inputs have the narrowest
window, 2.9 to 4.5 ps: its own hold at those inputs was -2.9 ps at FF.

The constraints of each partition (constraints/ume_tile.func.sdc and
constraints/ume_sched.func.sdc, which the flow and sign-off read) set the plan's
figures on every port first and each class's budget after them. The same
figures stand as the partitions' port entries in their sign-off configurations
(signoff/ume_tile.toml and signoff/ume_sched.toml), ahead of the plan's entry,
and the sign-off's sdc check holds the constraints to them.

Release 1.2 layouts
~~~~~~~~~~~~~~~~~~~

The budgets above were those of release 1.0. The budgets in force in releases
1.1 and 1.2 are those that the same rule chose on the final layouts of release 1.0,
with one exception. The tile's fire and configuration inputs keep a maximum
of 485 ps instead of the 525 ps chosen then, because the tile reads and
releases the staging row straight from its fire ports (implementation plan,
Tile pipeline), which lengthens its own paths from those ports.

make flat-timing and make budgets were run on the final layouts of release
1.2, the build of commit 18bee14 (runs/build-18bee14.rst), whose partitions
are those of release 1.1. The table gives each class's window on them, the
budget in force in constraints/ume_tile.func.sdc and
constraints/ume_sched.func.sdc, and the budget that the rule chooses on them.

.. windows and chosen budgets generated by scripts/budgets.py (make budgets)
   from the layouts of commit 18bee14

===============  =====  ================  ==============  ========  ======  ==============  ========  ======
class            ports  far side          min window      in force  chosen  max window      in force  chosen
===============  =====  ================  ==============  ========  ======  ==============  ========  ======
tile lane in     281    spine             -10.3 to 13.9   0         0       131.3 to 705.3  420       420
tile sched in    49     u_sched           9.2 to 59.5     20        30      450.7 to 525.1  485       490
tile reset       1      top reset copies  -69.3 to 15.7   -50       -30     124.9 to 452.6  280       290
tile lane out    266    spine             -76.1 / -115.0  -65       -80     336.9 to 798.0  560       570
tile staged out  8      u_sched           -56.3 to -7.0   -30       -35     443.7 to 982.3  735       715
sched edge in    143    top               4.0 to 21.4     5         10      156.8 to 422.9  295       290
sched staged in  32     tiles             -5.0 to 26.6    20        10      209.7 to 729.1  490       470
sched reset      1      top reset copies  -97.8 to 32.9   -35       -35     94.9 to 227.7   195       165
sched tile out   106    tiles             -34.1 to 3.5    -15       -20     759.9 to 896.1  865       830
sched edge out   36     top               -65.4 to -11.4  -50       -40     325.2 to 926.8  615       630
===============  =====  ================  ==============  ========  ======  ==============  ========  ======

Every budget in force lies inside its window but one, the tile's lane
outputs' minimum, whose window is empty on these layouts. They are held
-65 ps, against a window from the tile's own bound of -76.1 ps to the
spine's bound of -115.0 ps. The tile meets its own hold with 11.1 ps to
spare, and the top's hold repair in the spine covers the rest, as in
releases 1.0 and 1.1. The crossing passes flat timing in every run (FLAT
PASS in func and shift at SS and FF); the tile's lane outputs into the spine
keep at least +13 ps of hold at FF (tile1_to_spine), the closest boundary
class, and the top to u_sched keeps +28 ps (top_to_sched). The scheduler's
edge inputs, whose minimum window was empty on the layouts of release 1.1
(4.0 / -3.9 ps), have a window of 4.0 to 21.4 ps on these, with the 5 ps in
force inside it. The budgets in force stay as they are in release 1.1.
