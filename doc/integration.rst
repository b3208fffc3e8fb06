Ergene-UME integration
======================

The user-memory engine is delivered to the chip as one hard block, ume_top,
which the chip places 16 times beside its logic-evaluation arrays. Each copy
contains four bank tiles (u_tile0 to u_tile3, bank 0 in the south), the port
scheduler (u_sched) east of tiles 1 and 2, and the top's own spine, edge
intake and control port. The fabric lanes leave on the west edge, the edge
record, step done, control port, clocks and resets on the north edge, and the
scan ports on the east edge.

These notes describe release 1.2, built from commit 18bee14
(runs/build-18bee14.rst). The partitions' final layouts are those of release
1.1, byte for byte but for the run dates in their GDS and SPEF files. ume_top was laid out from synthesis in a clean build of
commit 1948e02 (runs/build-1948e02.rst), and in a copy of that build folder
commit 18bee14 rebuilt ume_top from its ECO stage; the sign-off command and
the project's own checks then ran on all three levels, as make signoff runs
them. Paths under build/ are those of that build. Every figure names the run or script that it comes
from, so that it can be refreshed when the layouts are rebuilt. Positions are
in um from the lower left corner of the level named, and delays are in ps.

Outline and placement
---------------------

================================  ========================  ==========================================
item                              value                     source
================================  ========================  ==========================================
die                               355.752 x 305.370         build/ume_top/final.def, DIEAREA
aspect ratio                      1.165                     from the die
core (rows)                       354.672 x 304.290,        sign-off run of ume_top
                                  0.54 inside the die edge  (core_width_um, core_height_um)
u_tile0 to u_tile3                x 14.544, y 2.496,        build/ume_top/final.def, COMPONENTS
                                  78.912, 155.136,
                                  231.360 (R0)
u_sched                           x 260.688, y 79.488 (R0)  build/ume_top/final.def, COMPONENTS
routing layers used               M1 to M7                  signoff/ume_top.limits.toml, routing
layers left to the chip           M8, M9                    sign-off run of ume_top, no wire on M8
                                                            or M9 (wire_length_M8_um 0)
================================  ========================  ==========================================

The engine is built and checked in R0 only. The requirements put the fabric
lanes on the west edge in bank order from south to north and the edge record
and control port on the north edge, so every copy is placed in R0. A mirrored
copy has not been built or timed.

The flow places its own partitions with the origin on a multiple of 0.048 um
in x and 0.192 um in y, so that pins drawn on the partition's tracks fall on
the tracks of the level above (flow/load.tcl, fix_macro). The top's signal
pins use the same layers and track grid (M4 and M6 on the west and east
edges, M5 on the north edge), so the chip places ume_top by the same rule.

No halo around ume_top is set in the project. The die already includes a
margin of two rows (0.54) between the core and the die edge, which keeps the
engine's edge rails and their vias inside the die. Inside the die every
partition has a 1 um halo (Ergene-UME floorplan, Keep-outs, rows and taps).
The chip must not place cells or route on M1 to M7 inside the die, because the
engine's own cells, wires and supply straps occupy those layers. M8 and M9
over the die carry only the chip's power grid.

The hand-off views of every level are built by `make handoff` into
build/handoff/<level>/: GDS, DEF, LEF abstract, Liberty at SS, TT and FF,
the netlist with and without fill, decap and tap cells, SPEF and one SDC for
each mode, with a manifest of sizes, checksums and the commit. `make
check-handoff` reads each view back with the tool that consumes it and
times each level from its netlist, SPEF and SDC against the layout's database.
For the layouts of release 1.2 the views of all three levels were written at
commit 18bee14, and `make check-handoff` passed every check on them (123 in
all, build/handoff/check/). The top's LEF is a BLOCK of 355.752 x 305.370 with
2,419 signal pins, its VDD and VSS pins on M7 and obstructions on M1 to M7.
Timed from its hand-off netlist, SPEF and SDC, ume_top gives the slacks of
its database in the check's session of SS and FF together (setup +21.7 ps at
SS and hold +14.4 ps at FF in the func mode). The constraints choose their
reference register over all corners of a session, so a session of SS alone
gives +21.3 ps, as the sign-off run does.

Pins
----

Signal pins sit on the die edge, on M4 and M6 on the west and east edges and
on M5 on the north edge, at least two tracks apart. The south edge has no pin.
The tables below come from scripts/pin_map.tcl on each level's final database
of that build::

  LEVEL=ume_top openroad -no_init -threads 1 -exit scripts/pin_map.tcl

The script prints one row per bus and edge with its layers and its span along
the edge, and the supply shapes. A bus named in PIN_MAP_BITS (for example
``PIN_MAP_BITS="scan_*"``) is listed bit by bit. It ends with PIN MAP DONE,
and with PIN MAP FAIL when the database is missing or a port has no placed
pin.

Fabric lanes
~~~~~~~~~~~~

The lanes are on the west edge, each within the span of its own tile. y gives
the span of the pin centres.

====  ====================  ===  ==================  ======  ==================
bank  port                  dir  y                   layers  tile span y
====  ====================  ===  ==================  ======  ==================
0     fab_in0_data[279:0]   in   3.516 to 66.300     M4, M6  2.496 to 73.776
0     fab_in0_valid         in   40.092              M4
0     fab_in0_ready         out  40.284              M4
0     fab_out0_data[255:0]  out  3.708 to 67.932     M4, M6
0     fab_out0_tag[7:0]     out  16.976 to 31.952    M4, M6
0     fab_out0_valid        out  72.444              M4
1     fab_in1_data[279:0]   in   79.932 to 142.332   M4, M6  78.912 to 150.192
1     fab_in1_valid         in   111.696             M6
1     fab_in1_ready         out  112.080             M6
1     fab_out1_data[255:0]  out  80.508 to 144.252   M4, M6
1     fab_out1_tag[7:0]     out  96.208 to 108.624   M4, M6
1     fab_out1_valid        out  145.692             M4
2     fab_in2_data[279:0]   in   156.156 to 219.132  M4, M6  155.136 to 226.416
2     fab_in2_valid         in   189.904             M6
2     fab_in2_ready         out  190.288             M6
2     fab_out2_data[255:0]  out  156.348 to 220.476  M4, M6
2     fab_out2_tag[7:0]     out  169.424 to 184.656  M4, M6
2     fab_out2_valid        out  221.820             M4
3     fab_in3_data[279:0]   in   232.380 to 295.452  M4, M6  231.360 to 302.640
3     fab_in3_valid         in   258.204             M4
3     fab_in3_ready         out  258.108             M4
3     fab_out3_data[255:0]  out  232.668 to 296.796  M4, M6
3     fab_out3_tag[7:0]     out  245.456 to 260.944  M4, M6
3     fab_out3_valid        out  237.276             M4
====  ====================  ===  ==================  ======  ==================

The order of the bits within a lane is the pin placer's, and is read from the
DEF.

North edge
~~~~~~~~~~

Every north pin is on M5, and all but clk lie above u_sched (x 260.688 to
355.188).

=================  ===  ==================  ================================
port               dir  x                   use
=================  ===  ==================  ================================
rst_n              in   260.700             core reset, active low
edge_record[95:0]  in   271.740 to 294.492  edge record
step_done          out  291.708             one-cycle pulse per step
edge_valid         in   294.972             edge record offered
edge_ready         out  295.836             edge record taken
reg_wdata[31:0]    in   334.620 to 354.012  control write data
clk                in   9.948               core clock
reg_we             in   336.828             control write
reg_addr[11:0]     in   338.940 to 351.324  control word address
reg_req            in   339.132             control request
reg_ack            out  339.612             control acknowledge
ctl_rst_n          in   340.572             control reset, active low
ctl_clk            in   341.244             control clock
reg_rdata[31:0]    out  342.108 to 351.708  control read data
=================  ===  ==================  ================================

East edge
~~~~~~~~~

The scan ports are on the east edge. The tiles' bits 0 to 7 stand below
u_sched (y 79.488 to 225.828) and bits 8 to 15 above it, so that their paths
do not cross it (flow/ume_top.tcl).

=====================  ===================  ===================  ======  =============
port                   scan_in y            scan_out y           layers  chains of
=====================  ===================  ===================  ======  =============
scan_en                0.924                                     M4
bits 0 to 3            3.228 to 3.516       22.908 to 23.388     M4      u_tile0
bits 4 to 7            77.776 to 78.288     78.032 to 78.416     M4, M6  u_tile1
bits 8 to 11           227.004 to 227.580   226.908 to 227.484   M4      u_tile2
bits 12 to 15          232.092 to 232.380   251.772 to 252.252   M4      u_tile3
bits 16 to 19          80.220 to 80.508     210.012 to 210.384   M4, M6  u_sched
bits 20 to 23          0.732 to 1.116       152.124 to 152.412   M4      ume_top
=====================  ===================  ===================  ======  =============

Partitions
~~~~~~~~~~

These pins matter only to a change inside the engine. The positions are in
each partition's own frame.

ume_tile (die 241.164 x 71.280):

=====  ==================================  ===================  ======
edge   ports                               y                    layers
=====  ==================================  ===================  ======
west   lane_in_data, lane_in_valid,        1.788 to 59.728      M4, M6
       lane_in_ready
west   lane_out_data, lane_out_tag,        2.512 to 64.476      M4, M6
       lane_out_valid
west   rst_n                               63.132               M4
west   clk                                 70.332               M4
east   fire_*                              19.932 to 54.352     M4, M6
east   staged_*                            25.404 to 29.148     M4
east   cfg_*                               11.856 to 25.020     M4, M6
east   scan_in[3:0], scan_en               0.732 to 1.596       M4
east   scan_out[3:0]                       20.412 to 20.892     M4
=====  ==================================  ===================  ======

ume_sched (die 94.500 x 146.340):

=====  ==================================  ====================  ======
edge   ports                               y or x                layers
=====  ==================================  ====================  ======
west   bank 0 fire, staged, cfg_valid      y 33.276 to 35.772    M4
west   bank 1 fire, staged, cfg_valid      y 37.968 to 72.156    M4, M6
west   bank 2 fire, staged, cfg_valid      y 74.192 to 77.520    M6
west   bank 3 fire, staged, cfg_valid      y 110.672 to 115.024  M6
west   cfg_slot, cfg_parity, cfg_word,     y 76.668 to 115.548   M4, M6
       cfg_clear, cfg_lane_enable
west   rst_n                               y 126.396             M4
west   clk                                 y 145.212             M4
north  edge_valid, edge_ready,             x 18.684 to 29.340    M5
       edge_record, step_done
north  edge_enable, tbl_*                  x 80.412 to 93.756    M5
east   scan_in[3:0], scan_en               y 0.732 to 1.308      M4
east   scan_out[3:0]                       y 130.512 to 130.896  M6
=====  ==================================  ====================  ======

Each bank's slice holds 27 pins (18 fire, 8 staged and its cfg_valid bit).

Power
-----

The engine has one supply pair, VDD and VSS. At the top both are pins on M7
with 34 shapes a net, which are 33 straps over the full height and one short
strap in the channel west of u_sched. The chip's M8 grid must drop
its vias onto these straps, and every crossing of a chip M8 strap with a strap
of its own net can take a via.

=====  ======================================  =====  ===========================
net    x of the strap centres                  width  y
=====  ======================================  =====  ===========================
VDD    5.846 + 10.8 k, k = 0 to 32             0.544  0.531 to 304.839
VSS    5.206 + 10.8 k, k = 0 to 32             0.544  0.531 to 304.839
VDD    257.872                                 0.544  76.509 to 228.381
VSS    258.512                                 0.544  76.509 to 228.381
=====  ======================================  =====  ===========================

The figures are those of scripts/pin_map.tcl on build/ume_top/final.odb. The
pitch, width and offset are set in flow/pdn.tcl, which
places one VSS and VDD pair 0.32 um either side of the tiles' centre line
(x = 135.126), where the drop check loads each tile (runs/top-ir.rst). The
partitions' own supply pins are M6 straps at a 5.4 um pitch across their full
width (13 a net in the tile and 27 in u_sched), joined to the top's M7 by V6
cuts.

Static drop
~~~~~~~~~~~

Each level's sign-off check holds its own supply pins at the supply and
computes the drop inside that level, so the drops of the chip grid, the top
and a partition add. The percentages are of the 0.70 V that the check takes
as the supply.

=========  ================  ================  =====  ===================================
level      VDD               VSS               share  worst point (level's own frame)
=========  ================  ================  =====  ===================================
ume_tile   0.73% (5.14 mV)   0.82% (5.77 mV)   1.0%   macro clock buffer clkbuf_macro_9
                                                      beside the first staging stack
                                                      (21.114, 68.85 and 69.12)
ume_sched  0.23% (1.60 mV)   0.23% (1.59 mV)   1.0%   VDD at macro clock buffer
                                                      clkbuf_macro_1 (84.132, 145.53),
                                                      VSS at u_table.u_base_sram
                                                      (89.764, 124.56)
ume_top    0.39% (2.76 mV)   0.39% (2.71 mV)   1.0%   VDD at delay buffer clkdelay_72
                                                      (8.154, 248.13), VSS at the clock
                                                      buffer top_clk_h_high (7.884,
                                                      263.52), both in the spine
=========  ================  ================  =====  ===================================

The figures are those of each level's sign-off run in that build, ir check
(drop/VDD and drop/VSS). The top's check draws 315.9 mW (the same run, power
check, and the total power of its ir logs), which is about 451 mA at 0.70 V.
It loads each partition evenly at the midpoints of its M6 pin
straps, because the partitions' abstracts carry no current map. Macro power
rests on the macros' typical views and the specified figures (2.0 mW per
256x64, 1.5 mW per 128x64 and 1.0 mW per 256x32), so every drop figure is an
estimate.

The requirements allow 2% per rail in all. The implementation plan (Power)
gives 1% to each partition and 1% to the top, which spends the whole 2% on the
engine's two levels and leaves the chip grid no share. On the measured figures
the tile and the top together take at most 1.13% on VDD and 1.21% on VSS. That
sum adds two worst points that do not lie in one place (the top's lie in the
spine, the tile's beside its first staging stack), so it is an upper bound.
The chip's grid may therefore add up to 0.87% on VDD and 0.79% on VSS (6.1 and
5.5 mV) between its supply and the M7 straps. What M8 pitch keeps the chip
within that figure was not measured. A trial on the grid stage of an earlier
build of the top, with the M7 straps as they are now, fed the top only where
an assumed M8 grid of 21.6 um pitch would cross them and gave 2.97% on VDD and
3.25% on VSS in the top alone (runs/top-ir.rst, Notes). The feed points of the
chip's grid therefore decide the top's drop as much as the chip grid's own
drop does.

Clock
-----

clk enters at x = 9.948 on the north edge (M5), above the spine. The
constraints drive every input, clk included, from a BUFx2_ASAP7_75t_R. The
top's tree runs a trunk down the spine to the four tiles' clock pins and a
branch to u_sched's pin, and feeds the top's own registers from groups beside
those pins (Ergene-UME floorplan, Clock tree). Each partition has its own
tree from its clk pin.

Insertion, from each level's own clk pin (or the ctl_clk pin) to its
registers' clock pins, midway between early and late arrival as the port
budgets count it:

==========================  =====================  =====================  =====================
registers                   SS                     TT                     FF
==========================  =====================  =====================  =====================
ume_top on clk (3,599)      632.6                  481.9                  396.3
                            (599.3 to 681.2)       (453.2 to 522.6)       (370.5 to 432.6)
ume_top on ctl_clk (86)     130.7                  95.6                   75.8
                            (126.8 to 133.9)       (93.5 to 98.0)         (74.3 to 77.8)
ume_tile (4,353)            463.3                  350.9                  285.2
                            (441.8 to 493.9)       (339.5 to 369.5)       (270.7 to 302.3)
ume_sched (7,697)           347.5                  256.0                  204.7
                            (310.4 to 384.7)       (228.3 to 279.9)       (182.0 to 220.8)
==========================  =====================  =====================  =====================

Each cell gives the mean and, in parentheses, the range. Each row comes from
its level's sign-off run in that build, from the clock arrival of every
register in the timing reports of the func mode (timing/func/<corner>/sta.tsv),
and its mean is the run's clock_arrival figure. The top is timed with the
partitions' Liberty views, so its rows hold the top's own registers only.

The top's ECO round measures the partitions' registers from the top's clk
pin on the flow's own extraction before it makes its changes
(build/ume_top/eco.log)::

  top clock: tiles' registers at 405.1 and 642.0 ps (FF, SS), scheduler's at 400.4 and 620.1, 1 delay buffers
  top clock: tiles' registers at 405.1 and 642.0 ps (FF, SS), scheduler's at 416.7 and 645.3, 0 delay buffers

The second line is the round's own figure after the delay buffer that the
first asked for. On it the tiles' means lie within 10 ps of the top's own
mean in the sign-off run at SS and at FF, and the scheduler's 12.7 ps after
it at SS and 20.4 ps at FF. The round reports no figure at TT.

The Liberty views of each level give the insertion of all its registers, a
partition's own included, as the min and max clock tree arcs of its clock
pins, taken without derates and without a driving cell. For a rising edge:

================  ==============  ==============  ==============
view and pin      SS              TT              FF
================  ==============  ==============  ==============
ume_top, clk      571.8 to 684.6  437.0 to 525.5  358.4 to 436.6
ume_top, ctl_clk  109.7 to 121.1  81.5 to 89.6    65.6 to 71.9
ume_tile, clk     422.4 to 487.9  326.0 to 364.2  261.9 to 300.4
ume_sched, clk    228.2 to 330.5  180.0 to 248.7  151.3 to 203.0
================  ==============  ==============  ==============

These are the figures of make check-handoff on the views of release 1.2,
which compares each with the database's clock latency. The partitions' views
are the same files as build/ume_tile/abstract/ume_tile_*.lib and
build/ume_sched/abstract/ume_sched_*.lib, which the top was built and signed
off against.

Port registers
~~~~~~~~~~~~~~

The registers behind each port group, from the timing reports of the top's
sign-off run: each register at the far end of a port's worst path, with its
clock arrival (an input group includes the ready register that its valid bit
reaches):

============================  ===================  ===================  =================
group                         SS                   TT                   FF
============================  ===================  ===================  =================
fab_in0 (valid, data)         601.1 to 667.5       455.2 to 508.0       372.5 to 417.3
fab_in1                       599.3 to 666.8       453.2 to 507.1       370.5 to 416.3
fab_in2                       625.0 to 681.2       477.0 to 521.7       392.4 to 430.5
fab_in3                       626.6 to 631.7       478.9 to 483.3       394.3 to 398.8
fab_out0                      662.1 to 668.7       502.1 to 507.7       411.4 to 417.0
fab_out1                      664.7 to 673.4       504.2 to 510.7       412.8 to 418.6
fab_out2                      656.0 to 680.7       501.3 to 521.3       413.0 to 430.1
fab_out3                      660.8 to 680.4       505.8 to 522.5       417.4 to 432.6
edge_valid, edge_record       630.2 to 659.9       485.6 to 510.4       403.8 to 425.8
edge_ready, step_done         659.9 to 660.2       510.4 to 510.6       425.8 to 426.0
control inputs (ctl_clk)      126.8 to 133.9       93.5 to 98.0         74.7 to 77.8
control outputs (ctl_clk)     126.9 to 129.8       93.6 to 94.9         74.3 to 75.2
============================  ===================  ===================  =================

Sign-off holds every port register within 58.8 ps (5% of the clk period) of
the mean arrival. In the sign-off run of ume_top the worst of its 3,509 port
registers on clk lies 48.6 ps from the mean at SS (fab_in2_ready), 40.6 ps
at TT (fab_in3_ready) and 36.3 ps at FF (fab_out3_valid), and none is over
the limit. On ctl_clk the worst of 80 lies 3.9 ps from the mean at SS.
In the tile the worst is 27.2, 18.6 and 14.5 ps (none of 774 over), and in
u_sched 37.1, 27.1 and 22.0 ps (none of 3,275 over), in their own sign-off
runs.

Chip clock
~~~~~~~~~~

Every port budget counts from the mean arrival at the engine's registers,
because constraints/ume_top.func.sdc sets each port delay against the
register nearest that mean (at_mean_arrival). The budgets therefore hold as
stated only when the chip clocks the registers on the other side of each port
later than the engine's clk pin by that mean, which is 632.6 ps at SS,
481.9 ps at TT and 396.3 ps at FF. The offset must follow these figures at
every corner, because the engine's insertion at SS is 1.61 times that at FF.
Where the chip's offset differs from them, the difference moves the setup and
hold slacks of the inputs by the same amount in opposite directions, and
those of the outputs the other way round.

ctl_clk is asynchronous to clk. The handshake needs no relation between
them, but a request dropped by a control reset is sure to keep its fields
only when the ctl_clk period exceeds three clk periods (Ergene-UME interface, Resets).
The control port budgets count from the mean ctl_clk arrival of 130.7 ps at
SS, 95.6 ps at TT and 75.8 ps at FF. The constraints take 35 ps of setup and 10 ps of hold
uncertainty on both clocks, which the chip's jitter and skew must stay
within.

Port timing
-----------

Every input goes first to a register in ume_top and every output comes from
one (Ergene-UME interface, Top-level ports). The budgets are those of the
requirements, given as the maximum input and output delay, with a minimum of
0, a BUFx2_ASAP7_75t_R driving every input and a 5 fF load on every output
(constraints/ume_top.func.sdc, signoff/ume_top.limits.toml).

The table gives the worst slack of each group in the func mode, from the
timing reports of the top's sign-off run in that build
(timing/func/<corner>/sta.tsv, one worst path for every endpoint). Setup is
given at SS, where it is least. The worst input setup is the run's own worst
setup, +21.3 ps at SS from edge_valid to edge_ready, and the worst output
hold is its own worst output hold, on reg_rdata at every corner.

=================================  ======  ========  =======  =======  =======
group                              budget  setup SS  hold SS  hold TT  hold FF
=================================  ======  ========  =======  =======  =======
fab_in0_valid, fab_in0_data        470     +196.1    +65.1    +42.3    +25.9
fab_in1_valid, fab_in1_data        470     +212.1    +71.0    +48.1    +29.3
fab_in2_valid, fab_in2_data        470     +136.5    +45.4    +25.6    +14.2
fab_in3_valid, fab_in3_data        470     +160.0    +47.4    +26.3    +14.6
fab_in0_ready                      470     +453.8    +182.3   +124.4   +90.5
fab_in1_ready                      470     +452.1    +183.8   +124.0   +89.5
fab_in2_ready                      470     +472.5    +161.6   +115.5   +87.8
fab_in3_ready                      470     +459.3    +171.8   +124.1   +95.6
fab_out0_*                         470     +455.1    +119.4   +80.1    +57.5
fab_out1_*                         470     +463.7    +120.5   +81.2    +58.4
fab_out2_*                         470     +465.2    +109.3   +76.2    +56.3
fab_out3_*                         470     +459.2    +118.5   +83.7    +62.9
edge_valid, edge_record            640     +21.3     +111.9   +65.9    +40.6
edge_ready, step_done              640     +301.9    +154.1   +113.8   +90.1
reg_req, reg_we, reg_addr, wdata   5000    +4788.0   +45.6    +29.2    +16.9
reg_ack, reg_rdata                 5000    +4806.2   +83.8    +55.7    +38.6
rst_n (set_max_delay 1176)                 +1132.6
ctl_rst_n (set_max_delay 10000)            +9951.0
=================================  ======  ========  =======  =======  =======

Every group meets its setup budget, and every group meets hold at the minimum
delay of 0 at SS, TT and FF. The least setup of all is on the edge record, and
that of the lane inputs is least on the valid bit, whose path runs to the
lane's ready register. The hold slacks are smallest at FF, on the control
inputs (+15.8 ps) and on the lane inputs (+20.4 to +26.2 ps). An input misses
hold once the chip clocks the register that drives it earlier than the offset
given under Chip clock by more than its hold slack.

The resets are asynchronous and enter synchronizers, so each is bounded to
one period of its own clock from the clock edge and has no hold check.

Resets
------

=========  =======  ==========  ====================================  ====================================
port       clock    active      at least                              effect
=========  =======  ==========  ====================================  ====================================
rst_n      clk      low         4 clk cycles, with clk running        every core register but the core
                                                                      side of the control handshake
ctl_rst_n  ctl_clk  low         4 ctl_clk cycles, with ctl_clk        the control side of the handshake
                                running
=========  =======  ==========  ====================================  ====================================

Each reset passes two synchronizer flops and one distribution register, so
the engine enters reset in the third or fourth cycle of its clock after the
input falls and leaves it in the third or fourth cycle after it rises. The
synchronized core reset is registered once more for each partition, beside
its rst_n pin. The outcome of each reset alone, and of a request made during
one, is given in Ergene-UME interface, Resets.

A start from power-up runs as follows:

1. Run clk and ctl_clk, and hold rst_n and ctl_rst_n low for at least four
   cycles of their own clocks. They may be released in either order.
2. Wait until reg_ack is 0, then write every port-table entry (0x000 + p) and
   every base and width word (0x100 + p). The base words are held in an SRAM
   whose contents must be written again after every core reset.
3. Write 1 to the control register (0x200). The acknowledge comes when the
   base and width copy has ended, about 480 cycles for 160 valid entries
   (Ergene-UME implementation plan, Base and width copy). Response code 0
   means that run is set, and code 3 that a bank has more than 64 valid
   entries.
4. The clock-event unit sends edge records while edge_ready is 1. The fabric
   sends the operands of the first record accepted after run was set with step
   parity 0, and alternates the parity from there.

While the core is in reset, edge_ready, every fab_in<b>_ready, every
fab_out<b>_valid and step_done are 0, and a control request waits without an
acknowledge. After a core reset alone, steps 2 to 4 are repeated. A control
reset alone drops an unacknowledged request while steps go on.

Control port
------------

The control port is a four-phase request and acknowledge on ctl_clk with a
12-bit word address and 32-bit data. Software raises reg_req with reg_we,
reg_addr and reg_wdata and holds them until reg_ack is 1. reg_ack rises when
the action is complete, with reg_rdata valid (read data, or the response code
of a write), and stays 1 until reg_req falls. A new request may be raised once
reg_ack has been seen at 0. The protocol is given in Ergene-UME interface,
Control handshake, and the registers, response codes and the writes that are
refused while run is 1 in Register map.

Fabric compiler
---------------

=========================================  ==============  ======================================
figure                                     value           source
=========================================  ==============  ======================================
read latency L, pick to fab_out<b>_valid   9 cycles        Ergene-UME interface, Parameters
                                                           (10 in release 1.0)
record accepted to first pick, D           4 cycles        Ergene-UME interface, Parameters
first read, record accepted in cycle a     cycle a + 13    Ergene-UME interface, Timing of the
                                                           pick
measured L on RTL, banks 0 to 3            9, 9, 9, 9      runs/signoff.csv,
                                                           bench_read_latency_bank0 to 3 in the
                                                           rows of every level
measured L on the final netlist of         9, 9, 9, 9      sign-off run of ume_top, gatesim
ume_top, banks 0 to 3                                      check, every one of its 48 runs on
                                                           the final netlist
port-table entries (NUM_PORTS), tags       160, 0 to 159   rtl/ume_pkg.sv and runs/signoff.csv
                                                           (bench_port_entries)
entries per bank, at most                  64              Ergene-UME interface, Parameters
cycles of a step that fires every entry    40              runs/signoff.csv, bench_step_cycles
cycles of a step with 64 entries on a      64              runs/signoff.csv,
bank, back to back                                         bench_full_bank_step_cycles
=========================================  ==============  ======================================

L is the same on all four banks. The return lanes have no ready, so the fabric
takes every read returned. The compiler numbers each operand by its entry's
slot (its position among the valid entries of its bank, in entry order), sends
exactly one operand for every entry that fires and none for an entry that does
not, and keeps the step parity (Ergene-UME interface, Port table and Staging).

The rows of runs/signoff.csv are those of each level's sign-off run in that
build, whose testbench runs are on RTL. The 64-cycle step was measured with
each lane sending every full-bank step's operands in the exact reverse of
their fire order.

Scan
----

The engine has 24 chains, each from scan_in[n] to scan_out[n] of ume_top.
Every flop is an SDFH scan flop of the ASAP7 library, a rising-edge scan flop
whose only output is QN, and each stage's QN drives the next stage's SI. All
are SDFHx1_ASAP7_75t_L except four SDFHx2 in each tile, which repair sized up
(build/<level>/final.v). Every stage therefore inverts the
shifted bit, and a chain of odd length delivers its input inverted. scan_en is
1 while shifting and drives the SE pin of every flop and the test enable of
every clock gate. In the shift mode both clocks run at 10 ns, and a chain
never mixes clocks. Only shift is constrained for test. A capture cycle with
scan_en at 0 is a functional cycle, which the func mode times at 1.176 ns.

=====  ============  =============  =======  ======  =======  ================
chain  scan in       scan out       clock    length  inverts  cells from
=====  ============  =============  =======  ======  =======  ================
0      scan_in[0]    scan_out[0]    clk      1,089   yes      u_tile0 chain 0
1      scan_in[1]    scan_out[1]    clk      1,088   no       u_tile0 chain 1
2      scan_in[2]    scan_out[2]    clk      1,088   no       u_tile0 chain 2
3      scan_in[3]    scan_out[3]    clk      1,088   no       u_tile0 chain 3
4      scan_in[4]    scan_out[4]    clk      1,089   yes      u_tile1 chain 0
5      scan_in[5]    scan_out[5]    clk      1,088   no       u_tile1 chain 1
6      scan_in[6]    scan_out[6]    clk      1,088   no       u_tile1 chain 2
7      scan_in[7]    scan_out[7]    clk      1,088   no       u_tile1 chain 3
8      scan_in[8]    scan_out[8]    clk      1,089   yes      u_tile2 chain 0
9      scan_in[9]    scan_out[9]    clk      1,088   no       u_tile2 chain 1
10     scan_in[10]   scan_out[10]   clk      1,088   no       u_tile2 chain 2
11     scan_in[11]   scan_out[11]   clk      1,088   no       u_tile2 chain 3
12     scan_in[12]   scan_out[12]   clk      1,089   yes      u_tile3 chain 0
13     scan_in[13]   scan_out[13]   clk      1,088   no       u_tile3 chain 1
14     scan_in[14]   scan_out[14]   clk      1,088   no       u_tile3 chain 2
15     scan_in[15]   scan_out[15]   clk      1,088   no       u_tile3 chain 3
16     scan_in[16]   scan_out[16]   clk      1,925   yes      u_sched chain 0
17     scan_in[17]   scan_out[17]   clk      1,924   no       u_sched chain 1
18     scan_in[18]   scan_out[18]   clk      1,924   no       u_sched chain 2
19     scan_in[19]   scan_out[19]   clk      1,924   no       u_sched chain 3
20     scan_in[20]   scan_out[20]   clk      1,200   no       ume_top chain 20
21     scan_in[21]   scan_out[21]   clk      1,200   no       ume_top chain 21
22     scan_in[22]   scan_out[22]   clk      1,199   yes      ume_top chain 22
23     scan_in[23]   scan_out[23]   ctl_clk  86      no       ume_top chain 23
=====  ============  =============  =======  ======  =======  ================

Chain 4b + k of ume_top is chain k of u_tile<b>, and chain 16 + k is chain k
of u_sched. The top joins them to its ports with no flop of its own. The
engine holds 28,794 scan flops in all (3,685 in the top, 4,353 in each tile
and 7,697 in u_sched).

The order files are build/ume_tile/chains.txt, build/ume_sched/chains.txt and
build/ume_top/chains.txt, written by the stitch stage (flow/stitch.tcl) of
each level's build. The top's file holds its own chains 20 to 23 only. Each
chain starts with a line of the form::

  chain 0 clock clk in scan_in[0] out scan_out[0] length 1089

followed by its cells, one instance name a line, from scan_in to scan_out.
Brackets in instance names are escaped with a backslash
(``fab_out0_data\[13\]$_DFF_P_``). For the assembled engine a partition's
cells take the instance path of their copy (u_tile2 or u_sched, for
example). The lengths above are those of the files of that build. The
scan shift simulation (make scan-sim) passed all 24 chains of the top's final
netlist with these lengths and inversions (build/checks/scan/ume_top/run.log,
SCAN PASS 24 chains, 2181 cycles), as it did the four chains of each
partition's own netlist.

The shift timing below comes from the timing reports of the top's sign-off
run in the shift mode (timing/shift/<corner>/sta.tsv), which is timed with
constraints/ume_top.shift.sdc. The shift mode puts 40% of the 10 ns period on
each side of every port, and times bits 0 to 22 on clk and bit 23 on ctl_clk.

=========  =============================  ===========================
port       setup SS                       hold (worst corner)
=========  =============================  ===========================
scan_in    +5500.7 (scan_in[22])          +23.2 at FF (scan_in[14])
scan_out   +5423.7 (scan_out[21])         +84.2 at FF (scan_out[0])
=========  =============================  ===========================

The scan_out setup is the run's own worst output setup in the shift mode.

Open items
----------

In the build of release 1.2, ume_tile and ume_sched gave SIGNOFF PASS (28
checks passed at each), and ume_top gave SIGNOFF PASS with 29 checks passed:
setup +21.3 ps at SS, hold +14.2 ps at FF, and the worst port register
48.6 ps from the mean against 58.8. Every own check passed: floorplan, utilization and Vt at every
level, the scan shift simulation (4, 4 and 24 chains), the four-state
simulation (1,520 samples of 11 control outputs), make throughput-reverse
(64.00 cycles a step with every full-bank step in the exact reverse of its
fire order) and flat timing in all four runs (FLAT PASS in func and shift at
SS and FF, whole design +4 ps of setup at SS and +3 ps of hold at FF).
`signoff run --release` then passed at every level on the same layouts
(doc/release.rst).

These items are open for integration.

========================  ======================================================================
item                      state
========================  ======================================================================
top views                 GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of
                          ume_top are built by make handoff and pass make check-handoff
                          (Outline and placement); the check compares the Liberty views'
                          pins with the LEF and their clock tree arcs with the layout, but not
                          their data arcs
drop share                the implementation plan leaves the chip's power grid no share of the
                          2% drop, and the pitch of the chip's M8 grid is not known here
mirrored placement        no mirrored copy of the engine has been built or timed
========================  ======================================================================
