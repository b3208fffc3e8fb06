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
top between two partitions, and no bus is planned through a third partition.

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
cycles t+8 and t+9 (implementation plan, Tile pipeline). The read latency of
10 cycles therefore spends no cycle on distance at the top, and 2 cycles of
the limit of 12 remain. A station added to the fire or return bus of one bank
must be added to all four, because the latency must be the same on every bank,
and it takes one of the two cycles.

Routes and lengths
------------------

The positions follow from the floorplan manual (Top). Tile b spans
y = 2 + 76.3b to 73.3 + 76.3b, and the tiles span x = 14 to 255.2, behind the
14 um spine strip. The channel beside them runs from x = 255.2 to 260.2, and
u_sched, 146.3 high and centred on the channel between tiles 1 and 2 at
y = 152.1, spans y = 79.0 to 225.3. Its west edge therefore faces tiles 1 and
2, and its ends lie 5.7 um beyond tile 0's north edge (73.3) and tile 3's
south edge (230.9). The corner boxes above and below u_sched are the top's own
area.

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
of 71.3. For tiles 0 and 3 the bus also runs 5.7 um from u_sched's end to the
tile, so 11 to 82 um. These figures hold only when the scheduler's pins of bank
b sit on the part of its west edge nearest tile b. With the pins anywhere on
the 146.3 um edge, a bus to tile 0 or 3 can reach 228 um, which exceeds the
150 um of top wiring in the port budgets (floorplan manual, Partition port
budgets).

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
passes, so 0 means that the segment runs from a register in one partition to a
register in the other. A repeater is a buffer or inverter at the top, other
than the inverter behind each scan flop, which has only a QN output. The
measured column is the longest bit through its repeaters, the main layers
are the two with the largest share of the segment's routed wire, and both
come from bus_plan.tcl on the routed top (make bus-plan). The flat slack is
the setup slack at SS and the hold slack at FF, in functional mode, of the
boundary group that holds the segment in the flat timing run (make
flat-timing). Segments that cross no partition pin are timed only in the
whole design, whose worst slacks are -16 ps of setup at SS, inside the tile
(config_valid into a staging register file), and -234 ps of hold at FF, at the
top's lane input fab_in3_data[193]. The figures are those of the second pass's
routed levels (runs/flat-timing.rst, runs/top-second.rst).

The top's repeaters on the fabric lanes are mostly hold buffers from the
top's clock tree stage (7,152 in all), not repeaters for distance. The lane
return segments miss hold by 107 to 139 ps at FF, because the top's return
registers are clocked after the tiles' output registers (on bank 2, 424 ps
later at SS), and the top's ECO, which balances them against the partitions,
is held back. The staged reports of tiles 0 to 2 miss hold into the scheduler
by 33 to 79 ps at FF, for a cause not yet analysed. The tightest setup across
a boundary is cfg_clear into the tile intake, +14 ps at SS on tile 0.

Fabric lanes:

=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================
segment    bits  stations  length (um)  layers (planned)  measured  repeaters  main layers       feedthrough  flat slack (ps)
=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================
fab_in0    282   1         up to 14     M4, M6            49.0      1290       M3 39%, M4 27%    none         whole design
lane_in0   282   1         up to 14     M4, M6            67.6      0          M3 40%, M4 29%    none         +312 / +137
lane_out0  265   1         up to 14     M4, M6            42.5      264        M4 47%, M2 28%    none         +744 / -107
fab_out0   265   1         up to 14     M4, M6            78.8      265        M4 43%, M3 31%    none         whole design
fab_in1    282   1         up to 14     M4, M6            72.8      1962       M3 37%, M4 30%    none         whole design
lane_in1   282   1         up to 14     M4, M6            67.6      0          M3 42%, M4 28%    none         +341 / +143
lane_out1  265   1         up to 14     M4, M6            40.8      264        M4 46%, M2 30%    none         +754 / -109
fab_out1   265   1         up to 14     M4, M6            42.1      265        M4 39%, M3 29%    none         whole design
fab_in2    282   1         up to 14     M4, M6            70.6      1962       M3 35%, M4 30%    none         whole design
lane_in2   282   1         up to 14     M4, M6            66.3      1          M3 37%, M4 28%    none         +344 / +67
lane_out2  265   1         up to 14     M4, M6            40.9      264        M4 45%, M2 30%    none         +676 / -139
fab_out2   265   1         up to 14     M4, M6            50.6      265        M4 33%, M3 31%    none         whole design
fab_in3    282   1         up to 14     M4, M6            37.4      1002       M3 43%, M4 23%    none         whole design
lane_in3   282   1         up to 14     M4, M6            53.1      0          M3 40%, M4 27%    none         +350 / +64
lane_out3  265   1         up to 14     M4, M6            40.5      264        M4 43%, M2 31%    none         +718 / -124
fab_out3   265   1         up to 14     M4, M6            75.6      265        M4 41%, M3 33%    none         whole design
=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================

Scheduler buses:

=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================
segment    bits  stations  length (um)  layers (planned)  measured  repeaters  main layers       feedthrough  flat slack (ps)
=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================
fire0      18    0         11 to 82     M5, M7, M4, M6    104.5     0          M5 73%, M7 22%    none         +14 / +169
staged0    8     0         11 to 82     M5, M7, M4, M6    99.6      0          M5 71%, M7 24%    none         +469 / -33
cfg0       31    0         11 to 82     M5, M7, M4, M6    250.7     2          M5 71%, M7 22%    none         +14 / +169
fire1      18    0         5 to 76      M4, M6, M5        44.3      0          M5 54%, M7 31%    none         +52 / +158
staged1    8     0         5 to 76      M4, M6, M5        27.3      0          M7 81%, M6 19%    none         +584 / -79
cfg1       31    0         5 to 76      M4, M6, M5        250.7     2          M5 71%, M7 22%    none         +52 / +158
fire2      18    0         5 to 76      M4, M6, M5        31.8      0          M5 52%, M7 29%    none         +217 / +108
staged2    8     0         5 to 76      M4, M6, M5        24.5      0          M7 78%, M6 22%    none         +537 / -36
cfg2       31    0         5 to 76      M4, M6, M5        250.7     1          M5 71%, M7 23%    none         +217 / +108
fire3      18    0         11 to 82     M5, M7, M4, M6    71.7      0          M5 55%, M7 38%    none         +251 / +75
staged3    8     0         11 to 82     M5, M7, M4, M6    63.2      0          M7 92%, M6 8%     none         +473 / +49
cfg3       31    0         11 to 82     M5, M7, M4, M6    245.9     0          M5 70%, M7 24%    none         +251 / +75
cfg_spine  2     1         about 370    M4, M6, M5, M7    678.0     8          M2 43%, M5 42%    none         whole design
=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================

Top logic to the scheduler:

=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================
segment    bits  stations  length (um)  layers (planned)  measured  repeaters  main layers       feedthrough  flat slack (ps)
=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================
tbl        79    1         up to 80     M2 to M7          80.5      7          M3 51%, M5 21%    none         +165 / -19
edge       100   1         up to 80     M2 to M7          105.4     97         M3 93%, M2 3%     none         +165 / -19
=========  ====  ========  ===========  ================  ========  =========  ================  ===========  ===================

The flat slack of a segment is the setup slack of its group at func_SS and the
hold slack at func_FF. The flat timing run names its groups by boundary as
follows.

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

fab_in<b> and fab_out<b> cross no partition pin, and no group selects
u_sched's cfg_clear and cfg_lane_enable toward the spines, so these segments
are timed only in the run's whole design group.

Placed top
----------

bus_plan.tcl was run on the placed top of an earlier run, which has no clock
tree and no route, so its lengths are half perimeters. The longest bit of each
segment, in um:

=========  ======  ======  ======  ======
segment    bank 0  bank 1  bank 2  bank 3
=========  ======  ======  ======  ======
fab_in     11.6    11.0    11.2    13.3
lane_in    16.3    13.3    12.5    13.9
lane_out   15.8    12.2    12.5    12.1
fab_out    18.4    20.7    18.9    18.4
fire       195.2   49.7    77.3    101.3
staged     198.4   28.8    88.0    79.5
=========  ======  ======  ======  ======

The lanes are within the plan. The scheduler buses were not, because in that
run the scheduler's pin placer ordered its pins without knowing where the
tiles are. It put bank 0's fire, staged and cfg_valid pins on the north half
of u_sched's west edge (y = 154 to 220), although tile 0 lies south of
u_sched, and bank 2's on the south half (y = 105 to 155), although tile 2
faces the north half. Bank 0's buses were therefore 195 to 198 um long, over
the 150 um of the port budgets. Each bank's slice of those ports is now held
to the quarter of the west edge that faces its tile (floorplan manual,
Scheduler), which gives the lengths planned above. In that database the top
has 282 port buffers on each fab_in lane, 265 on each fab_out lane, 96 buffers
on the edge bus, and 1 to 9 on the configuration and lane control nets. The
larger of the cfg_clear and cfg_lane_enable trees measures 814 um in half
perimeters of its buffered nets. No net entered a third partition, judged by
the pins alone, since the database has no route.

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
the database is missing, a bus pattern matches no pin, or a net has neither a
route nor placed pins.
