Ergene-UME integration
======================

The user-memory engine is delivered to the chip as one hard block, ume_top,
which the chip places 16 times beside its logic-evaluation arrays. Each copy
contains four bank tiles (u_tile0 to u_tile3, bank 0 in the south), the port
scheduler (u_sched) east of tiles 1 and 2, and the top's own spine, edge
intake and control port. The fabric lanes leave on the west edge, the edge
record, step done, control port, clocks and resets on the north edge, and the
scan ports on the east edge.

The figures in these notes are those of the second pass's layouts, which are
not signed off (Open items). The third pass rebuilt the tile and the top with
a new clock distribution and moved the clk pin to the north edge above the
spine (Ergene-UME floorplan, Clock tree); its figures are in the run records
and replace these at the release. Every figure names the file or run that it comes
from, so that it can be refreshed when the layouts are rebuilt. Positions are
in um from the lower left corner of the level named, and delays are in ps.

Outline and placement
---------------------

================================  ========================  ==========================================
item                              value                     source
================================  ========================  ==========================================
die                               355.752 x 305.370         build/ume_top/final.def, DIEAREA
aspect ratio                      1.165                     from the die
core (rows)                       354.672 x 304.290,        sign-off run of ume_top, 2026-12-21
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
times ume_top from its netlist, SPEF and SDC against the layout's database.

Pins
----

Signal pins sit on the die edge, on M4 and M6 on the west and east edges and
on M5 on the north edge, at least two tracks apart. The south edge has no pin.
The tables below come from scripts/pin_map.tcl on each level's final database
of 2026-12-21::

  LEVEL=ume_top openroad -no_init -threads 2 -exit scripts/pin_map.tcl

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
0     fab_in0_data[279:0]   in   3.516 to 66.780     M4, M6  2.496 to 73.776
0     fab_in0_valid         in   38.608              M6
0     fab_in0_ready         out  39.120              M6
0     fab_out0_data[255:0]  out  4.380 to 68.316     M4, M6
0     fab_out0_tag[7:0]     out  24.348 to 31.056    M4, M6
0     fab_out0_valid        out  72.732              M4
1     fab_in1_data[279:0]   in   79.932 to 142.620   M4, M6  78.912 to 150.192
1     fab_in1_valid         in   95.440              M6
1     fab_in1_ready         out  94.288              M6
1     fab_out1_data[255:0]  out  80.316 to 144.540   M4, M6
1     fab_out1_tag[7:0]     out  100.668 to 107.344  M4, M6
1     fab_out1_valid        out  146.748             M4
2     fab_in2_data[279:0]   in   156.156 to 219.420  M4, M6  155.136 to 226.416
2     fab_in2_valid         in   163.664             M6
2     fab_in2_ready         out  163.152             M6
2     fab_out2_data[255:0]  out  156.636 to 220.764  M4, M6
2     fab_out2_tag[7:0]     out  176.796 to 183.632  M4, M6
2     fab_out2_valid        out  222.108             M4
3     fab_in3_data[279:0]   in   232.380 to 295.644  M4, M6  231.360 to 302.640
3     fab_in3_valid         in   238.236             M4
3     fab_in3_ready         out  238.140             M4
3     fab_out3_data[255:0]  out  232.764 to 297.084  M4, M6
3     fab_out3_tag[7:0]     out  252.924 to 259.792  M4, M6
3     fab_out3_valid        out  239.292             M4
====  ====================  ===  ==================  ======  ==================

The order of the bits within a lane is the pin placer's, and is read from the
DEF.

North edge
~~~~~~~~~~

Every north pin is on M5 and lies above u_sched (x 260.688 to 355.188).

=================  ===  ==================  ================================
port               dir  x                   use
=================  ===  ==================  ================================
rst_n              in   260.700             core reset, active low
edge_record[95:0]  in   271.452 to 294.300  edge record
step_done          out  291.420             one-cycle pulse per step
edge_valid         in   294.876             edge record offered
edge_ready         out  295.740             edge record taken
reg_wdata[31:0]    in   334.620 to 354.204  control write data
clk                in   9.948               core clock (third pass; 335.580 before)
reg_we             in   337.116             control write
reg_addr[11:0]     in   338.460 to 351.132  control word address
reg_req            in   338.940             control request
reg_ack            out  339.612             control acknowledge
ctl_rst_n          in   340.572             control reset, active low
ctl_clk            in   341.148             control clock
reg_rdata[31:0]    out  342.108 to 351.804  control read data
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
bits 0 to 3            3.228 to 3.516       22.428 to 22.716     M4      u_tile0
bits 4 to 7            77.776 to 78.288     78.032 to 78.416     M4, M6  u_tile1
bits 8 to 11           227.004 to 227.580   226.908 to 227.484   M4      u_tile2
bits 12 to 15          232.092 to 232.380   251.292 to 251.580   M4      u_tile3
bits 16 to 19          80.220 to 80.508     210.012 to 210.384   M4, M6  u_sched
bits 20 to 23          0.732 to 1.116       153.180 to 153.468   M4      ume_top
=====================  ===================  ===================  ======  =============

Partitions
~~~~~~~~~~

These pins matter only to a change inside the engine. The positions are in
each partition's own frame.

ume_tile (die 241.164 x 71.280):

=====  ==================================  ===================  ======
edge   ports                               y                    layers
=====  ==================================  ===================  ======
west   lane_in_data, lane_in_valid,        1.232 to 59.984      M4, M6
       lane_in_ready
west   lane_out_data, lane_out_tag,        0.976 to 66.204      M4, M6
       lane_out_valid
west   rst_n                               65.244               M4
west   clk                                 70.332               M4
east   fire_*                              12.240 to 25.884     M4, M6
east   staged_*                            18.256 to 20.432     M6
east   cfg_*                               11.388 to 22.236     M4, M6
east   scan_in[3:0], scan_en               0.732 to 1.308       M4
east   scan_out[3:0]                       19.932 to 20.220     M4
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
with 36 shapes a net, which are 33 straps over the full height and three
short segments in the channel west of u_sched. The chip's M8 grid must drop
its vias onto these straps, and every crossing of a chip M8 strap with a strap
of its own net can take a via.

=====  ======================================  =====  ===========================
net    x of the strap centres                  width  y
=====  ======================================  =====  ===========================
VDD    5.846 + 10.8 k, k = 0 to 32             0.544  0.531 to 304.839
VSS    5.206 + 10.8 k, k = 0 to 32             0.544  0.531 to 304.839
VDD    257.872                                 0.544  76.509 to 93.381,
                                                      98.109 to 168.981,
                                                      173.709 to 228.381
VSS    258.512                                 0.544  as VDD
=====  ======================================  =====  ===========================

The figures are those of scripts/pin_map.tcl on build/ume_top/final.odb of
2026-12-21. The pitch, width and offset are set in flow/pdn.tcl, which places
one VSS and VDD pair 0.32 um either side of the tiles' centre line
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
level      VDD               VSS               share  source
=========  ================  ================  =====  ===================================
ume_tile   0.91% (6.35 mV)   0.94% (6.57 mV)   1.0%   sign-off run of ume_tile,
                                                      2026-12-21, ir check (VDD.log,
                                                      VSS.log)
ume_sched  0.23% (1.59 mV)   0.23% (1.59 mV)   1.0%   sign-off run of ume_sched,
                                                      2026-12-21, ir check
ume_top    0.40% (2.77 mV)   0.38% (2.64 mV)   1.0%   sign-off run of ume_top,
                                                      2026-12-21, ir check, and
                                                      runs/top-second.rst
=========  ================  ================  =====  ===================================

The top's check draws 311.8 mW (sign-off run of ume_top, 2026-12-21, power
check), which is about 445 mA at 0.70 V. It loads each partition evenly at the
midpoints of its M6 pin straps, because the partitions' abstracts carry no
current map. Macro power rests on the macros' typical views and the
specified figures (2.0 mW per 256x64, 1.5 mW per 128x64 and 1.0 mW per
256x32), so every drop figure is an estimate.

The requirements allow 2% per rail in all. The implementation plan (Power)
gives 1% to each partition and 1% to the top, which spends the whole 2% on
the engine's two levels and leaves the chip grid no share. On the measured
figures the tile and the top together take at most 1.31% on VDD and 1.32% on
VSS. That sum adds two worst points that need not lie in one place, so it is
an upper bound. The chip's grid may therefore add up to 0.69% on VDD and
0.68% on VSS (about 4.8 mV) between its supply and the M7 straps. What M8
pitch keeps the chip within that figure was not measured. A trial that fed
the top only where an assumed M8 grid of 21.6 um pitch would cross the M7
straps gave 2.97% on VDD and 3.25% on VSS in the top alone (runs/top-ir.rst,
Notes). The feed points of the chip's grid therefore decide the top's drop as
much as the chip grid's own drop does.

Clock
-----

clk enters at x = 9.948 on the north edge (M5), above the spine, in the third
pass (x = 335.580 in the second). The constraints drive every
input, clk included, from a BUFx2_ASAP7_75t_R. The top's tree feeds the clock
pins of the five partitions and the top's own registers. Each partition has
its own tree from its clk pin.

Insertion, from the clk pin (or the ctl_clk pin) to the registers' clock
pins, midway between early and late arrival as the port budgets count it:

==========================  =====================  =====================  =====================
registers                   SS                     TT                     FF
==========================  =====================  =====================  =====================
ume_top on clk (3,599)      1308.6                 1002.5                 827.4
                            (1236.3 to 1398.7)     (941.1 to 1090.9)      (771.8 to 913.0)
ume_top on ctl_clk (86)     1439.5                 1058.5                 831.3
                            (1420.4 to 1465.6)     (1045.1 to 1076.7)     (821.2 to 844.8)
clock pins of u_tile0 to 3  504.8, 517.1,          402.7, 403.6,          343.5, 338.6,
                            556.1, 597.6           451.1, 498.2           390.4, 439.8
clock pin of u_sched        900.6                  711.2                  602.8
ume_tile (4,371)            590.9                  439.3                  352.4
                            (535.6 to 701.5)       (413.7 to 525.7)       (342.0 to 423.2)
ume_sched (7,697)           348.3                  256.1                  204.7
                            (312.0 to 375.1)       (228.7 to 277.3)       (182.3 to 223.0)
==========================  =====================  =====================  =====================

Each cell gives the mean and, in parentheses, the range. The first four
rows count from the top's pins and come from STA on build/ume_top/final.odb
and final.spef with constraints/ume_top.func.sdc, one session per corner.
They agree with the sign-off run of ume_top of 2026-12-21 (clock_arrival
figures). The rows ume_tile and ume_sched count from each partition's own clk
pin and come from its own sign-off run of that day. The mean of a tile's
registers therefore lies about 1,096 ps (u_tile0) to 1,189 ps (u_tile3) after
the top's clk pin at SS, which is the sum of two figures above and not a flat
measurement. The mean insertion of the top at SS is longer than one clk
period.

Port registers
~~~~~~~~~~~~~~

The registers behind each port group, from the same STA sessions:

============================  ===================  ===================  =================
group                         SS                   TT                   FF
============================  ===================  ===================  =================
fab_in0 (valid, data)         1236.3 to 1262.9     941.1 to 962.1       772.7 to 790.3
fab_in1                       1243.1 to 1274.2     943.9 to 968.1       774.1 to 793.8
fab_in2                       1251.6 to 1358.7     950.1 to 1046.7      778.8 to 868.0
fab_in3                       1250.0 to 1392.3     948.5 to 1083.6      777.3 to 905.3
fab_out0                      1240.7 to 1263.4     941.5 to 962.5       771.8 to 790.7
fab_out1                      1253.8 to 1272.2     954.0 to 964.0       783.8 to 788.4
fab_out2                      1246.6 to 1357.7     945.2 to 1045.8      774.1 to 867.3
fab_out3                      1255.9 to 1378.5     954.1 to 1075.2      782.7 to 900.2
edge_valid, edge_record       1242.9 to 1398.7     944.7 to 1090.9      775.5 to 913.0
edge_ready, step_done         1242.8 to 1251.6     944.6 to 954.1       775.3 to 785.1
control inputs (ctl_clk)      1420.4 to 1434.3     1045.1 to 1055.6     821.2 to 829.8
control outputs (ctl_clk)     1434.4 to 1465.6     1055.6 to 1076.7     829.8 to 844.8
============================  ===================  ===================  =================

Sign-off holds every port register within 58.8 ps (5% of the clk period) of
the mean arrival. The worst register lies 90.1 ps from the mean at SS,
88.4 ps at TT and 85.6 ps at FF (931, 713 and 640 of 3,509 port registers
over the limit), in the sign-off run of ume_top of 2026-12-21. In the tile the
worst is 110.6, 86.4 and 70.8 ps (10, 10 and 2 of 782 over), and in u_sched
35.0, 26.0 and 20.9 ps (none over), in their own runs of that day.

Chip clock
~~~~~~~~~~

Every port budget counts from the mean arrival at the engine's registers,
because constraints/ume_top.func.sdc sets each port delay against the
register nearest that mean (at_mean_arrival). The budgets therefore hold as
stated only when the chip clocks the registers on the other side of each port
later than the engine's clk pin by that mean, which is 1308.6 ps at SS,
1002.5 ps at TT and 827.4 ps at FF. The offset must follow these figures at every corner,
because the engine's insertion at SS is 1.58 times that at FF. Where the
chip's offset differs from them, the difference moves the setup and hold
slacks of the inputs by the same amount in opposite directions, and those of
the outputs the other way round.

ctl_clk is asynchronous to clk and needs no relation to it. The control port
budgets count from the mean ctl_clk arrival of 1439.5 ps at SS, 1058.5 ps at
TT and 831.3 ps at FF. The constraints take 35 ps of setup and 10 ps of hold
uncertainty on both clocks, which the chip's jitter and skew must stay
within.

Port timing
-----------

Every input goes first to a register in ume_top and every output comes from
one (Ergene-UME interface, Top-level ports). The budgets are those of the
requirements, given as the maximum input and output delay, with a minimum of
0, a BUFx2_ASAP7_75t_R driving every input and a 5 fF load on every output
(constraints/ume_top.func.sdc, signoff/ume_top.limits.toml).

The table gives the worst slack of each group in the func mode, from STA on
build/ume_top/final.odb and final.spef (2026-12-21) with
constraints/ume_top.func.sdc. Setup is given at SS, where it is least. The
worst figure of every group agrees with the sign-off run of ume_top of that
day.

=================================  ======  ========  =======  =======  =======
group                              budget  setup SS  hold SS  hold TT  hold FF
=================================  ======  ========  =======  =======  =======
fab_in0_valid, fab_in0_data        470     +190.5    -59.2    -43.7    -34.4
fab_in1_valid, fab_in1_data        470     +182.2    -27.1    -15.8    -10.7
fab_in2_valid, fab_in2_data        470     +179.6    -76.3    -77.6    -75.2
fab_in3_valid, fab_in3_data        470     +279.3    -189.1   -168.5   -153.7
fab_in0_ready                      470     +559.8    +84.9    +40.9    +15.2
fab_in1_ready                      470     +525.6    +117.5   +61.2    +28.2
fab_in2_ready                      470     +583.5    +59.1    +25.1    +4.6
fab_in3_ready                      470     +563.7    +73.7    +35.5    +11.9
fab_out0_*                         470     +567.9    +32.5    +9.5     -5.2
fab_out1_*                         470     +562.7    +39.0    +9.9     -8.1
fab_out2_*                         470     +465.0    +41.7    +10.1    -8.5
fab_out3_*                         470     +440.5    +87.7    +42.3    +15.5
edge_valid, edge_record            640     +150.0    -172.9   -160.5   -151.0
edge_ready, step_done              640     +400.2    +39.5    +10.8    -6.6
reg_req, reg_we, reg_addr, wdata   5000    +4646.6   -127.0   -92.9    -76.3
reg_ack, reg_rdata                 5000    +4776.5   +111.9   +74.5    +51.8
rst_n (set_max_delay 1176)                 +1134.8
ctl_rst_n (set_max_delay 10000)            +9949.8
=================================  ======  ========  =======  =======  =======

Every group meets its setup budget. The inputs of the fabric lanes, the edge
record and the control port miss hold at the minimum delay of 0, and three
return lanes and step_done miss it at FF by less than 9 ps. The cause is the
top's register latency behind the partitions' insertion (runs/top-second.rst,
Cause), and it stands in signoff/pending. Until it is closed, a negative hold
slack is the minimum delay that the chip's path to that input (or from that
output to the chip's register) must have, for example 189.1 ps on fab_in3 at
SS.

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
read latency L, pick to fab_out<b>_valid   10 cycles       Ergene-UME interface, Parameters
record accepted to first pick, D           4 cycles        Ergene-UME interface, Parameters
first read, record accepted in cycle a     cycle a + 14    Ergene-UME interface, Timing of the
                                                           pick
measured L, banks 0 to 3                   10, 10, 10, 10  runs/signoff.csv,
                                                           bench_read_latency_bank0 to 3 in the
                                                           rows of every level, 2026-12-21
port-table entries (NUM_PORTS), tags       160, 0 to 159   rtl/ume_pkg.sv and runs/signoff.csv
                                                           (bench_port_entries)
entries per bank, at most                  64              Ergene-UME interface, Parameters
cycles of a step that fires every entry    40              runs/signoff.csv, bench_step_cycles
=========================================  ==============  ======================================

L is the same on all four banks. The return lanes have no ready, so the
fabric takes every read returned. The compiler numbers each operand by its
entry's slot (its position among the valid entries of its bank, in entry
order), sends exactly one operand for every entry that fires and none for an
entry that does not, and keeps the step parity (Ergene-UME interface, Port
table and Staging).

Scan
----

The engine has 24 chains, each from scan_in[n] to scan_out[n] of ume_top.
Every flop is an SDFHx1_ASAP7_75t_L, a rising-edge scan flop whose only output
is QN, and each stage's QN drives the next stage's SI. Every stage therefore
inverts the shifted bit, and a chain of odd length delivers its input
inverted. scan_en is 1 while shifting and drives the SE pin of every flop and
the test enable of every clock gate. In the shift mode both clocks run at
10 ns, and a chain never mixes clocks. Only shift is constrained for test. A
capture cycle with scan_en at 0 is a functional cycle, which the func mode
times at 1.176 ns.

=====  ============  =============  =======  ======  =======  ================
chain  scan in       scan out       clock    length  inverts  cells from
=====  ============  =============  =======  ======  =======  ================
0      scan_in[0]    scan_out[0]    clk      1,093   yes      u_tile0 chain 0
1      scan_in[1]    scan_out[1]    clk      1,093   yes      u_tile0 chain 1
2      scan_in[2]    scan_out[2]    clk      1,093   yes      u_tile0 chain 2
3      scan_in[3]    scan_out[3]    clk      1,092   no       u_tile0 chain 3
4      scan_in[4]    scan_out[4]    clk      1,093   yes      u_tile1 chain 0
5      scan_in[5]    scan_out[5]    clk      1,093   yes      u_tile1 chain 1
6      scan_in[6]    scan_out[6]    clk      1,093   yes      u_tile1 chain 2
7      scan_in[7]    scan_out[7]    clk      1,092   no       u_tile1 chain 3
8      scan_in[8]    scan_out[8]    clk      1,093   yes      u_tile2 chain 0
9      scan_in[9]    scan_out[9]    clk      1,093   yes      u_tile2 chain 1
10     scan_in[10]   scan_out[10]   clk      1,093   yes      u_tile2 chain 2
11     scan_in[11]   scan_out[11]   clk      1,092   no       u_tile2 chain 3
12     scan_in[12]   scan_out[12]   clk      1,093   yes      u_tile3 chain 0
13     scan_in[13]   scan_out[13]   clk      1,093   yes      u_tile3 chain 1
14     scan_in[14]   scan_out[14]   clk      1,093   yes      u_tile3 chain 2
15     scan_in[15]   scan_out[15]   clk      1,092   no       u_tile3 chain 3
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
engine holds 28,866 scan flops in all (3,685 in the top, 4,371 in each tile
and 7,697 in u_sched).

The order files are build/ume_tile/chains.txt, build/ume_sched/chains.txt and
build/ume_top/chains.txt, written by the stitch stage (flow/stitch.tcl) of
each level's current build. Each chain starts with a line of the form::

  chain 0 clock clk in scan_in[0] out scan_out[0] length 1093

followed by its cells, one instance name a line, from scan_in to scan_out.
Brackets in instance names are escaped with a backslash
(``fab_out0_data\[13\]$_DFF_P_``). For the assembled engine a partition's
cells take the instance path of their copy (u_tile2 or u_sched, for
example). The lengths above are those of the files, and the scan
shift simulation passed all 24 chains of the top's final netlist with these
lengths and inversions on 2026-12-21 (make scan-sim,
build/checks/scan/ume_top/run.log).

Shift timing, from the sign-off run of ume_top of 2026-12-21 (shift mode, 40%
of the 10 ns period on each side of every port):

=========  ==========  ==========================================
port       setup SS    hold (worst corner)
=========  ==========  ==========================================
scan_in    +5304.9     +4.9 at FF
scan_out   +5626.0     -82.9 at SS on 5 ports (u_tile0/scan_out[1]
                       to scan_out[1])
=========  ==========  ==========================================

Open items
----------

The engine is not signed off. Both partitions give SIGNOFF PASS on their
layouts of commit 70f634c (runs/repair-vt.rst), but the top has not been
built and signed off against them. The items that stand in signoff/pending
and bear on the chip are the following.

========================  ======================================================================
item                      state
========================  ======================================================================
top                       its run of record is the third pass's, SIGNOFF OPEN on the levels
                          check only, against partitions that were then open
flat timing               not run on the partitions of commit 70f634c; the third pass's run
                          met every boundary class and failed only on that tile's hold miss
throughput                with every lane sending a full bank's operands in the exact reverse
                          of their fire order, every second step takes 65 cycles instead of 64
                          (runs/throughput-reverse.rst); in the testbench, sending the two
                          first-fired entries of each step last gave 64 cycles a step, which
                          is measured for that stimulus only
========================  ======================================================================

Three more items are open for integration but are not in that list.

========================  ======================================================================
item                      state
========================  ======================================================================
top abstract              no LEF or Liberty view of ume_top has been built, so the chip cannot
                          yet time or route the engine from views of its own
drop share                the implementation plan leaves the chip's power grid no share of the
                          2% drop, and the pitch of the chip's M8 grid is not known here
mirrored placement        no mirrored copy of the engine has been built or timed
========================  ======================================================================
