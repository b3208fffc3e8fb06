Ergene-UME bus plan
===================

The long buses of the engine join the fabric's lanes on the west edge to the
four bank tiles, and the port scheduler to the tiles. Each bank has an operand
lane of 282 bits and a return lane of 265 bits, which cross the spine strip of
ume_top beside their own tile, so the four banks carry 2,188 fabric bits. Each
tile also has a fire, a staged and a configuration bus to u_sched, whose west
edge faces the tiles' east edges across the 5 um channel. The top's own logic
in the north-east box reaches u_sched through the table access and edge
buses.

Every bus is registered on both sides of each partition crossing, so a segment
is one register-to-register path of one cycle. No bus has a register at the
top between two partitions, and no bus passes through a third partition.

The measured figures below are those of the final layouts of release 1.1,
built from commit c53e31c with the partitions of commit 18f4fca. Positions
are in um from the lower left corner of ume_top.

Buses
-----

===============  =====================  ====  ===================================  ===========================
bus              segments               bits  source                               destination
===============  =====================  ====  ===================================  ===========================
operand lane b   fab_in<b>, lane_in<b>  282   fab_in<b>_valid, fab_in<b>_data      u_tile<b> lane_in_valid,
                                                                                   lane_in_data
return lane b    lane_out<b>,           265   u_tile<b> lane_out_valid,            fab_out<b>_valid, _tag,
                 fab_out<b>                   lane_out_tag, lane_out_data          _data
fire b           fire<b>                18    u_sched fire_* bits of bank b        u_tile<b> fire_*
staged b         staged<b>              8     u_tile<b> staged_*                   u_sched staged_* bits of
                                                                                   bank b
configuration    cfg0 to cfg3           31    u_sched cfg_*                        u_tile<b> cfg_*
lane control     cfg_spine              2     u_sched cfg_clear, cfg_lane_enable   u_spine0 to u_spine3
table access     tbl                    79    control logic (tbl_req, tbl_write,   u_sched tbl_*
                                              tbl_addr, tbl_wdata)
edge             edge                   100   edge intake (edge_valid,             u_sched edge_*, step_done
                                              edge_record)
===============  =====================  ====  ===================================  ===========================

The operand lane counts 280 operand bits, valid and the returning ready
(fab_in<b>_ready, lane_in_ready), and the return lane 256 data bits, the 8-bit
tag and valid. A fire carries valid, tag (8), slot (6), parity, write and
narrow, and a staged report carries valid, slot (6) and parity. Of the 31
configuration bits of a tile only cfg_valid[b] is its own. cfg_slot,
cfg_parity, cfg_word (21), cfg_clear and cfg_lane_enable are shared by the
four tiles, and cfg_clear and cfg_lane_enable also reach the four spines as
lane_clear and lane_enable. The table access bus has 46 bits to u_sched and 33
back (tbl_ack, tbl_rdata), and the edge bus 97 bits to u_sched and 3 back
(edge_ready, edge_enable, step_done).

Stations
--------

A station is a register that a bus passes. The count below is taken from the
RTL for each place the bus passes: the top's own logic, the spine, the tile's
edge and the scheduler.

=============================  =============================  ============================  ===  =====  ====  =====  =====
bus                            launched by                    captured by                   top  spine  tile  sched  total
=============================  =============================  ============================  ===  =====  ====  =====  =====
operand data and valid         spine operand buffer           tile intake register          0    1      1     0      2
                               (head, tail as second entry)   (u_intake)
operand ready                  tile lane_in_ready register    spine ready register          0    1      1     0      2
return lane                    tile output register           spine return register         0    1      1     0      2
                               (u_align)
fire                           pick engine fire register      tile fire register            0    0      1     1      2
                                                              (u_pipeline stage 1)
staged                         tile staged report register    pick engine staged bits       0    0      1     1      2
cfg_valid, slot, parity, word  table cfg registers            tile configuration register   0    0      1     1      2
cfg_clear, cfg_lane_enable     table and scheduler registers  intake or spine registers,    0    1      1     1      2
                                                              behind logic
table request                  control core tbl_* registers   table request registers       1    0      0     1      2
table answer                   tbl_ack, tbl_rdata registers   control core busy, ack_q and  1    0      0     1      2
                                                              core_rdata
edge record                    intake record buffer           record and arrive registers   1    0      0     1      2
edge_ready, edge_enable,       scheduler registers            intake buffer and step_done   1    0      0     1      2
step_done                                                     registers
=============================  =============================  ============================  ===  =====  ====  =====  =====

cfg_clear and cfg_lane_enable have no input register in the tile or the
spine. They enter the intake's clear and ready logic and the operand buffer's
valid and ready logic directly, so their capturing registers are the ones
behind that logic, in a tile or in a spine.

The fire register and the tile's fire register are cycle t+1 of the tile
pipeline, and the tile output register and the spine return register are
cycles t+7 and t+8 (implementation plan, Tile pipeline). The read latency of
9 cycles therefore spends no cycle on distance at the top, and 3 cycles of
the limit of 12 remain. A station added to the fire or return bus of one bank
must be added to all four, because the latency must be the same on every bank,
and it takes one of the three cycles. A station on the fire bus would also
delay the staging row's release, which the tile takes from its fire ports.

Routes and lengths
------------------

In the final top the tiles span x = 14.5 to 255.7, and tile b has its south
edge at y = 2.5, 78.9, 155.1 and 231.4 for b = 0 to 3, each 71.3 high behind
the 14 um spine strip. The channel beside them runs from x = 255.7 to 260.7.
u_sched spans x = 260.7 to 355.2 and y = 79.5 to 225.8, centred on the
channel between tiles 1 and 2 at y = 152.7. Its west edge therefore faces
tiles 1 and 2, and its ends lie 5.7 um beyond tile 0's north edge (73.8) and
5.5 um short of tile 3's south edge (231.4). The corner boxes above and below
u_sched are the top's own area. These positions are the partitions' origins
in the top's final DEF and the sizes of their abstracts.

The plan routes each group of segments as follows.

=================  =================================================  ===============  ==============================
segments           route                                              length (um)      layers
=================  =================================================  ===============  ==============================
fab_in, lane_in,   across the spine strip beside the bank's own       up to 14, plus   M4 and M6 at the pins, M2 to
lane_out, fab_out  tile, port to register to tile pin                 vertical offset  M5 in the strip
fire, staged, cfg  across the channel, level with u_sched             5 to 76          M4 and M6 across, M5 and M7
of tiles 1 and 2                                                                       in the channel
fire, staged, cfg  along the channel or through the corner box        11 to 82         M5 and M7 in the channel, M7
of tiles 0 and 3   beyond u_sched's end, then into the tile                            over a tile, M4 and M6 at the
                                                                                       pins
cfg_spine          along the channel, across the tile column in a     about 370 to     M4 and M6 between tiles, M5
                   channel between tiles, along the spine strip       the far spine    and M7 in the strip
tbl, edge          inside the north-east box, to u_sched's north      up to 80, plus   M2 to M7, M5 at the pins
                   edge                                               the offset
=================  =================================================  ===============  ==============================

The lanes of bank b keep within the span of tile b, because the top's lane
ports are held to that span and the tile's lane pins are on its west edge. A
lane bit crosses the 14 um strip once in its two segments together, and the
port order and the tile's pin order add a vertical offset, because each is set
by its own pin placer. The 547 lane pins of one bank fit in 69.3 um of
edge with room to spare, because pins on M4 and M6 two tracks apart give 18
places per um.

For tiles 1 and 2 the bus crosses the 5 um channel, and the vertical offset
between the bank's pins on u_sched and on the tile is at most the tile height
of 71.3. For tiles 0 and 3 the bus also runs 5.5 to 5.7 um between u_sched's
end and the tile, so 11 to 82 um. These figures hold only when the
scheduler's pins of bank b sit on the part of its west edge nearest tile b
(see Scheduler pins below). With the pins anywhere on the 146.3 um edge, a
bus to tile 0 or 3 can reach 228 um, which exceeds the 150 um of top wiring in
the port budgets (floorplan manual, Partition port budgets).

The partitions route on M1 to M6, so over a tile the top has M7 only, and M7
is vertical. Vertical runs therefore use M5 and M7 in the channel or M7 over a
tile, and horizontal runs use M4 and M6 in the channels. A bus to tile 0 or 3
needs 57 vertical wires past the end of u_sched (18 fire, 8 staged, cfg_valid
and the 30 shared configuration bits). The 5 um channel holds 104 M5 tracks
and 78 M7 tracks, of which the straps take about 7 on M5 and at most 20 on
M7, so the bus fits on M5 alone.

cfg_clear and cfg_lane_enable are the largest trees at the top. Each is about
700 um long: 229 um along the channel between the east pins of tile 0 and
tile 3 (three tile pitches of 76.3), 245 um across the tile column in the
channel between tiles 1 and 2, and 229 um along the spine strip to the four
spines. The farthest spine is about 370 um from u_sched.

Segments
--------

Bits count the nets of a segment at its partition pins or ports. Stations
count the top's register stages at which a segment starts or ends, or which it
passes, so 0 means that the segment runs from a register in one partition to
a register in the other. A repeater is a buffer or inverter at the top, other
than the inverter behind each scan flop, which has only a QN output. Every
repeater on these segments is a buffer. The length is that of the longest bit
through its repeaters, on its routed wire, and the main layers are those with
the largest shares of the segment's routed wire (two, or three where the
rounded shares tie). A broadcast bit counts its whole net, so each cfg
segment gives the length of the shared configuration net and cfg_spine the
whole of the larger tree. Feedthrough names any partition that a segment's
wire enters below M7 or that a bit reaches instead of its far end. These
columns come from make bus-plan on the final top of that build
(build/checks/bus_plan/bus_plan.txt), which found every net routed and no
wire over or through another partition.

The slack is the worst flat setup and hold slack of the segment's bits in
functional mode, in ps, at SS and at FF, from make flat-timing on the same
layouts (FLAT PASS in func and shift at SS and FF). For a segment that
crosses a partition pin it is the worst of its pins in the run's crossing
table (build/checks/flat/func_SS.crossings.tsv and func_FF.crossings.tsv),
which gives each pin the worst slack over the paths through the leaf pins on
its far side. The segments between the top's ports and the spine take the
worst of their port classes in the run's boundary clock report
(build/checks/flat/func_SS_boundaries.txt and func_FF_boundaries.txt):
fab_in<b>_input and fab_in<b>_ready_output for fab_in<b>, and
fab_out<b>_output for fab_out<b>. Those classes are timed against the lane
budget of 470 ps maximum and 0 minimum delay.

Fabric lanes:

=========  ====  ========  =========  ===========  ======================  ===========  ========  =======  ========  =======
segment    bits  stations  repeaters  length (um)  main layers             feedthrough  setup SS  hold SS  setup FF  hold FF
=========  ====  ========  =========  ===========  ======================  ===========  ========  =======  ========  =======
fab_in0    282   1         844        46.9         M3 40%, M2 29%          none         +250      +69      +428      +30
lane_in0   282   1         0          65.3         M3 36%, M4 28%          none         +551      +73      +806      +33
lane_out0  265   1         0          42.6         M4 64%, M6 13%          none         +642      +35      +878      +12
fab_out0   265   1         265        75.1         M4 45%, M3 29%          none         +457      +117     +569      +54
fab_in1    282   1         844        43.6         M3 39%, M2 31%          none         +203      +70      +417      +36
lane_in1   282   1         0          66.6         M3 40%, M4 28%          none         +568      +75      +827      +34
lane_out1  265   1         0          40.0         M4 66%, M3 11%, M6 11%  none         +644      +29      +878      +11
fab_out1   265   1         266        76.5         M4 45%, M3 28%          none         +448      +115     +564      +53
fab_in2    282   1         844        22.2         M3 40%, M2 28%          none         +199      +70      +413      +32
lane_in2   282   1         0          23.8         M3 36%, M4 30%          none         +568      +71      +812      +33
lane_out2  265   1         0          39.2         M4 66%, M6 13%          none         +646      +35      +879      +15
fab_out2   265   1         265        51.2         M4 42%, M3 30%          none         +458      +121     +566      +56
fab_in3    282   1         844        26.5         M3 40%, M2 27%          none         +142      +70      +374      +35
lane_in3   282   1         1          64.0         M3 36%, M2 29%          none         +565      +80      +817      +38
lane_out3  265   1         0          61.8         M4 67%, M3 11%          none         +600      +57      +855      +24
fab_out3   265   1         265        72.1         M4 42%, M3 30%          none         +498      +95      +589      +42
=========  ====  ========  =========  ===========  ======================  ===========  ========  =======  ========  =======

Scheduler buses:

=========  ====  ========  =========  ===========  ======================  ===========  ========  =======  ========  =======
segment    bits  stations  repeaters  length (um)  main layers             feedthrough  setup SS  hold SS  setup FF  hold FF
=========  ====  ========  =========  ===========  ======================  ===========  ========  =======  ========  =======
fire0      18    0         0          96.8         M5 73%, M7 20%          none         +190      +158     +559      +84
staged0    8     0         0          91.0         M5 82%, M7 12%          none         +532      +216     +815      +115
cfg0       31    0         2          264.0        M5 52%, M7 36%          none         +239      +217     +580      +114
fire1      18    0         0          43.8         M5 80%, M4 9%           none         +329      +113     +621      +52
staged1    8     0         0          19.3         M5 73%, M6 20%          none         +610      +214     +863      +92
cfg1       31    0         2          264.0        M5 52%, M7 36%          none         +253      +143     +593      +70
fire2      18    0         0          60.6         M5 75%, M4 9%, M7 9%    none         +244      +127     +599      +58
staged2    8     0         0          32.4         M5 84%, M4 8%, M6 8%    none         +583      +171     +854      +43
cfg2       31    0         2          264.0        M5 52%, M7 36%          none         +281      +149     +619      +71
fire3      18    0         0          100.5        M5 86%, M7 7%           none         +194      +182     +546      +96
staged3    8     0         0          72.8         M5 93%, M6 4%           none         +538      +221     +832      +112
cfg3       31    0         1          241.1        M5 54%, M7 37%          none         +297      +235     +610      +115
cfg_spine  2     1         10         730.3        M3 55%, M2 39%          none         +239      +286     +580      +185
=========  ====  ========  =========  ===========  ======================  ===========  ========  =======  ========  =======

Top logic to the scheduler:

=======  ====  ========  =========  ===========  ==============  ===========  ========  =======  ========  =======
segment  bits  stations  repeaters  length (um)  main layers     feedthrough  setup SS  hold SS  setup FF  hold FF
=======  ====  ========  =========  ===========  ==============  ===========  ========  =======  ========  =======
tbl      79    1         0          101.5        M3 88%, M5 8%   none         +738      +42      +925      +5
edge     100   1         97         121.8        M3 87%, M5 9%   none         +306      +92      +689      +36
=======  ====  ========  =========  ===========  ==============  ===========  ========  =======  ========  =======

Every segment meets setup and hold at both corners. The closest hold is on
the table request into u_sched, +5 ps at FF (tbl_req into the table's state
register), and then on the return lane of bank 1, +29 ps at SS and +11 ps at
FF, from the tile's output register into the spine's return register
(lane_out_data[59] at SS, lane_out_data[11] at FF). The closest setup is at
the lane inputs, +142 ps at SS on fab_in3. Across a partition pin the closest
setup is fire_parity into the intake of tile 0, +190 ps at SS.

The repeaters are few except at the lane ports. Each operand lane has a
BUFx2 behind each of its 282 ports and 562 HB4xp67 hold cells, and each
return lane a BUFx2 before each of its 265 ports, with one repeater more on
fab_out1. The other repeaters are one on lane_in3, one or two BUFx2 on cfg0
to cfg3, 10 on the cfg_spine trees (five BUFx2, three BUFx3 and two BUFx12f)
and 97 on the edge bus toward u_sched. The counts are those of make bus-plan,
and the kinds were read from the top's final DEF.

The slack of cfg<b> covers all 31 pins of the tile, including cfg_clear and
cfg_lane_enable, and that of cfg_spine covers u_sched's cfg_clear and
cfg_lane_enable pins over all their loads, those in the tiles included. The
spines' share of it is not reported on its own. The slack of tbl is taken
over 68 of its 79 bits, because 11 bits of tbl_wdata (31 to 28 and 23 to 17)
have no load in u_sched and so no timed path.

In shift mode the segments that cross a partition pin have the same hold
slack as in functional mode at each corner and at least 9,014 ps of setup
(fire0 at SS). The port segments have at least 5,427 ps of setup at SS
(fab_in3) and 25 ps of hold at FF (fab_in0). In shift mode the whole design
has +5,411 ps of setup at SS and the same worst hold as in functional mode.
The whole design's worst slacks, +7 ps of setup at SS and +3 ps of hold at
FF, are both on paths inside u_sched.

make flat-timing also names its boundary groups, whose worst slack
(build/checks/flat/func_SS.txt, func_FF.txt) is the worst of their segments.

=====================================  ====================
segments                               flat timing group
=====================================  ====================
lane_in<b> (valid, data)               spine_to_tile<b>
lane_out<b>, lane_in<b> (ready)        tile<b>_to_spine
fire<b>, cfg<b>                        sched_to_tile<b>
staged<b>                              tile<b>_to_sched
tbl and edge toward u_sched            top_to_sched
tbl, edge and step_done from u_sched   sched_to_top
=====================================  ====================

fab_in<b> and fab_out<b> cross no partition pin, so they fall in no group
and are timed as port classes in the run's boundary clock report. No group
selects u_sched's cfg_clear and cfg_lane_enable toward the spines, so that
part of cfg_spine falls only in the run's whole design group.

Scheduler pins
--------------

The scheduler's pin placer first ordered its pins without knowing where the
tiles are. It put bank 0's fire and staged pins on the north half of u_sched's
west edge, although tile 0 lies south of u_sched, so those buses were 195 um
long against the 150 um of the port budgets (runs/pin-access.rst). Each
bank's slice of the fire, staged and cfg_valid ports is now held to the
quarter of the west edge that faces its tile (floorplan manual, Scheduler),
and the pin placer chooses the places within it. The tile's fire, staged and
cfg_valid pins lie 19.9 to 54.4 um above its south edge.

====  ==============  ===============  ==============  ===========
bank  u_sched pins y  tile pins y      fire (um)       staged (um)
====  ==============  ===============  ==============  ===========
0     112.8 to 115.3  22.4 to 56.8     96.8            91.0
1     117.5 to 151.6  98.8 to 133.3    43.8            19.3
2     153.7 to 157.0  175.1 to 209.5   60.6            32.4
3     190.2 to 194.5  251.3 to 285.7   100.5           72.8
====  ==============  ===============  ==============  ===========

The pin positions are the centres in the partitions' abstracts
(build/ume_sched/abstract/ume_sched.lef, build/ume_tile/abstract/ume_tile.lef)
placed at their origins in the top, and the lengths are those of make
bus-plan. The buses of banks 0 and 3 are longer than the 82 um planned.
Bank 0's pins on u_sched sit at the north end of its quarter, which reaches
down to y = 79.5, and bank 3's at the south end of its quarter, which reaches
up to y = 225.8. The tile's fire_narrow and fire_write pins lie 54.3 um above
its south edge, apart from its other fire pins (19.9 to 39.1 um), which adds
to the fire bus of bank 3. fire0, staged0 and fire3 are 96.8, 91.0 and
100.5 um long. They stay within the 150 um of the port budgets, and fire0
and fire3 keep +190 and +194 ps of setup at SS. The buses of banks 1 and 2
are within the plan.

Check
-----

make bus-plan runs bus_plan.tcl on the top's final database, or on the one
named by BUS_PLAN_DB, and writes one row per segment to
build/checks/bus_plan/bus_plan.txt, ending with BUS PLAN DONE. Lengths and
layers come from the routed wire, else from the global route guides, else
from half perimeters with no layers, and the table says which. A feedthrough
is a bit that reaches another partition instead of its far end, or a wire
below M7 inside a partition that the net does not connect to. Wire on M7 over
such a partition is listed as over. The check fails with BUS PLAN FAIL when
the database is missing, a partition is not placed, a bus pattern matches no
pin, or a net has neither a route nor placed pins.
