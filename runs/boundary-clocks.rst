Clock paths across the boundaries
=================================

The flat timing check now writes, for every mode and corner, the clock paths
of the worst setup and the worst hold path of each boundary class
(scripts/boundary_clocks.tcl, at the end of scripts/flat_timing.tcl). These
are the figures of the second pass's final netlists and SPEF, the layouts on
which the top's sign-off run failed hold, and they stand as the state before
the clock distribution is redesigned.

Method
------

A class is selected by its boundary pins or ports. Tile to spine runs through
u_tile<b>/lane_out_* into the fab_out<b> return registers, spine to tile
through lane_in_valid and lane_in_data, sched to tile through fire_*, tile to
sched through staged_*, and edge intake through u_sched's inputs edge_valid
and edge_record. The port classes start at fab_in<b> and at edge_valid with
edge_record, and end at fab_out<b>, fab_in<b>_ready, step_done and
edge_ready.

Every figure is taken from sta's path objects. The capture latency is the
path end's target clock path, and the launch latency is the clock arrival at
the launch register's clock pin on the path's own side (early for hold, late
for setup), which must follow the same pins as the path's launch clock. The
common pin is the last pin that both clock paths pass, counted from clk. The
pessimism that sta removes is read from its JSON record of the same path,
because this sta has no accessor for it on a path end, and between two
registers it must equal the difference of the two arrivals at the common pin.
It did on every register path of the four runs. The port budgets count from
the register that at_mean_arrival chose for the SDC, so an input port
launches and an output port captures at that register, and sta credits no
pessimism there.

`make flat-timing` ran the four runs two at a time, each sta session on one
thread at about 2.3 GB. The pair func SS and func FF took 424 s and the pair
shift SS and shift FF 376 s. Every one of the 64 paths of each run was
measured::

  BOUNDARY DONE func_SS: 64 paths measured, see .../func_SS_boundaries.txt
  FLAT FAIL func_SS: negative slack in whole, tile0_to_spine, tile1_to_sched, tile1_to_spine, ...

The FLAT lines of all four runs are the same as before the table was added,
apart from the folder named in the joined SPEF's line. A repeat of func FF
gave the same table.

Functional mode
---------------

Latencies count from the clock edge and include the derates. The columns
"to it" give the arrival at the common pin on the launch and on the capture
clock path, and CRPR is the pessimism that sta removes. The first group of
columns belongs to the worst hold path, the second to the worst setup path.
Figures in ps.

At FF:

====================  ======  ======  =======  ===================  =======  ====  ======  ======  =======  ===================  =======  ====
class                 hold    launch  capture  common pin           to it    CRPR  setup   launch  capture  common pin           to it    CRPR
====================  ======  ======  =======  ===================  =======  ====  ======  ======  =======  ===================  =======  ====
tile 0 to spine       -107.4  635     835      clkbuf_leaf_4_clk/Y  308/349  40.4  +954.6  801     727      wire2877/Y           83/72    10.5
tile 1 to spine       -108.7  629     832      clkbuf_leaf_0_clk/Y  311/352  40.8  +972.2  793     738      wire2877/Y           83/72    10.5
tile 2 to spine       -138.7  677     915      clkbuf_leaf_1_clk/Y  359/407  47.7  +907.3  848     729      wire2877/Y           83/72    10.5
tile 3 to spine       -124.2  727     954      wire2881/Y           387/438  51.1  +847.2  905     737      wire2877/Y           83/72    10.5
spine to tile 0       +136.9  738     734      clkbuf_leaf_4_clk/Y  308/349  40.4  +661.2  822     596      wire2877/Y           83/72    10.5
spine to tile 1       +142.8  741     726      delaybuf_83_clk/Y    292/330  38.4  +667.6  819     590      wire2877/Y           83/72    10.5
spine to tile 2       +66.8   734     780      clkbuf_0_clk/Y       151/172  20.9  +698.8  824     638      wire2877/Y           83/72    10.5
spine to tile 3       +64.3   733     783      wire2877/Y           72/83    10.5  +695.8  914     735      max_length2885/Y     314/277  37.3
sched to tile 0       +168.7  747     723      clkbuf_0_clk/Y       151/172  20.9  +702.4  844     638      clkbuf_0_clk/Y       172/151  20.9
sched to tile 1       +157.8  748     715      clkbuf_0_clk/Y       151/172  20.9  +765.4  835     595      clkbuf_0_clk/Y       172/151  20.9
sched to tile 2       +111.1  757     770      wire2886/Y           178/202  24.2  +785.7  832     643      wire2886/Y           202/178  24.2
sched to tile 3       +75.3   751     826      wire2886/Y           178/202  24.2  +809.6  827     693      wire2886/Y           202/178  24.2
tile 0 to sched       -33.3   647     851      clkbuf_0_clk/Y       151/172  20.9  +785.6  782     752      clkbuf_0_clk/Y       172/151  20.9
tile 1 to sched       -78.7   640     849      clkbuf_0_clk/Y       151/172  20.9  +876.1  775     749      clkbuf_0_clk/Y       172/151  20.9
tile 2 to sched       -35.7   689     862      wire2886/Y           178/202  24.2  +823.1  830     754      wire2886/Y           202/178  24.2
tile 3 to sched       +48.5   739     848      wire2886/Y           178/202  24.2  +753.4  886     750      wire2886/Y           202/178  24.2
edge intake to sched  +38.4   730     828      wire2877/Y           72/83    10.5  +639.4  821     701      wire2877/Y           83/72    10.5
fab_in0 in            -112.7  709     834      clkbuf_leaf_4_clk/Y  308/349  0.0   +476.4  799     739      clkbuf_leaf_4_clk/Y  349/308  0.0
fab_in1 in            -90.9   709     819      wire2877/Y           72/83    0.0   +471.6  799     743      wire2887/Y           293/259  0.0
fab_in2 in            -152.7  709     917      clkbuf_0_clk/Y       151/172  0.0   +463.9  799     738      wire2887/Y           293/259  0.0
fab_in3 in            -233.7  709     960      clkbuf_0_clk/Y       151/172  0.0   +537.0  799     734      wire2877/Y           83/72    0.0
edge record in        -231.0  709     968      clkbuf_0_clk/Y       151/172  0.0   +368.7  799     730      wire2877/Y           83/72    0.0
fab_out0 out          +73.2   739     709      clkbuf_leaf_4_clk/Y  308/308  0.0   +553.3  832     799      clkbuf_leaf_4_clk/Y  349/349  0.0
fab_out1 out          +69.7   736     709      wire2887/Y           259/259  0.0   +558.0  832     799      wire2887/Y           293/293  0.0
fab_out2 out          +71.6   729     709      wire2877/Y           72/72    0.0   +470.5  916     799      clkbuf_0_clk/Y       172/172  0.0
fab_out3 out          +95.6   737     709      wire2877/Y           72/72    0.0   +431.4  954     799      clkbuf_0_clk/Y       172/172  0.0
fab_in0_ready out     +95.2   731     709      wire2877/Y           72/72    0.0   +552.4  822     799      wire2877/Y           83/83    0.0
fab_in1_ready out     +108.1  729     709      wire2877/Y           72/72    0.0   +537.8  819     799      wire2877/Y           83/83    0.0
fab_in2_ready out     +84.6   734     709      wire2877/Y           72/72    0.0   +563.9  824     799      wire2877/Y           83/83    0.0
fab_in3_ready out     +92.0   732     709      wire2877/Y           72/72    0.0   +554.9  823     799      wire2877/Y           83/83    0.0
step_done out         +73.4   730     709      wire2877/Y           72/72    0.0   +407.9  820     799      wire2877/Y           83/83    0.0
edge_ready out        +97.7   739     709      wire2877/Y           72/72    0.0   +377.7  831     799      wire2877/Y           83/83    0.0
====================  ======  ======  =======  ===================  =======  ====  ======  ======  =======  ===================  =======  ====

At SS:

====================  ======  ======  =======  ===================  =======  ====  ======  ======  =======  ================  =======  ====
class                 hold    launch  capture  common pin           to it    CRPR  setup   launch  capture  common pin        to it    CRPR
====================  ======  ======  =======  ===================  =======  ====  ======  ======  =======  ================  =======  ====
tile 0 to spine       -194.2  970     1338     clkbuf_leaf_4_clk/Y  458/519  60.8  +841.0  1246    1167     wire2877/Y        134/117  17.8
tile 1 to spine       -189.8  977     1345     clkbuf_leaf_0_clk/Y  476/539  63.3  +843.6  1254    1179     wire2877/Y        134/117  17.8
tile 2 to spine       -241.7  1012    1437     clkbuf_leaf_1_clk/Y  512/581  69.1  +791.5  1296    1173     wire2877/Y        134/117  17.8
tile 3 to spine       -218.6  1059    1462     wire2881/Y           534/606  71.9  +730.9  1349    1181     wire2877/Y        134/117  17.8
spine to tile 0       +265.0  1181    1164     clkbuf_leaf_4_clk/Y  458/519  60.8  +312.3  1320    907      wire2877/Y        134/117  17.8
spine to tile 1       +268.7  1190    1164     delaybuf_83_clk/Y    444/503  59.1  +341.1  1317    914      wire2877/Y        134/117  17.8
spine to tile 2       +193.8  1188    1214     clkbuf_0_clk/Y       217/248  31.0  +344.3  1326    950      wire2877/Y        134/117  17.8
spine to tile 3       +231.0  1262    1267     max_length2885/Y     382/435  52.6  +349.7  1433    1077     max_length2885/Y  435/382  52.6
sched to tile 0       +272.9  1136    1132     clkbuf_0_clk/Y       217/248  31.0  +423.2  1276    935      clkbuf_0_clk/Y    248/217  31.0
sched to tile 1       +241.0  1137    1140     clkbuf_0_clk/Y       217/248  31.0  +538.6  1276    941      clkbuf_0_clk/Y    248/217  31.0
sched to tile 2       +210.6  1152    1182     wire2886/Y           261/298  36.7  +509.1  1271    978      wire2886/Y        298/261  36.7
sched to tile 3       +194.5  1144    1234     wire2886/Y           261/298  36.7  +501.6  1266    1024     wire2886/Y        298/261  36.7
tile 0 to sched       +2.5    1006    1301     clkbuf_0_clk/Y       217/248  31.0  +469.1  1224    1145     clkbuf_0_clk/Y    248/217  31.0
tile 1 to sched       -40.1   1012    1296     clkbuf_0_clk/Y       217/248  31.0  +583.8  1231    1142     clkbuf_0_clk/Y    248/217  31.0
tile 2 to sched       -10.4   1049    1317     wire2886/Y           261/298  36.7  +537.3  1273    1148     wire2886/Y        298/261  36.7
tile 3 to sched       +91.2   1095    1296     wire2886/Y           261/298  36.7  +473.5  1326    1142     wire2886/Y        298/261  36.7
edge intake to sched  +169.9  1169    1266     wire2877/Y           117/134  17.8  +164.8  1316    1068     wire2877/Y        134/117  17.8
fab_in0 in            -217.5  1083    1313     clkbuf_0_clk/Y       217/248  0.0   +361.0  1231    1180     clkbuf_0_clk/Y    248/217  0.0
fab_in1 in            -187.7  1083    1317     wire2877/Y           117/134  0.0   +355.0  1231    1192     clkbuf_0_clk/Y    248/217  0.0
fab_in2 in            -233.4  1083    1438     max_length2885/Y     382/435  0.0   +348.8  1231    1190     clkbuf_0_clk/Y    248/217  0.0
fab_in3 in            -349.0  1083    1476     wire2881/Y           534/606  0.0   +448.4  1231    1163     max_length2885/Y  435/382  0.0
edge record in        -333.2  1083    1485     clkbuf_leaf_2_clk/Y  508/576  0.0   +322.8  1231    1169     wire2877/Y        134/117  0.0
fab_out0 out          +190.5  1180    1083     clkbuf_0_clk/Y       217/217  0.0   +397.5  1333    1231     clkbuf_0_clk/Y    248/248  0.0
fab_out1 out          +195.9  1187    1083     clkbuf_0_clk/Y       217/217  0.0   +393.6  1343    1231     clkbuf_0_clk/Y    248/248  0.0
fab_out2 out          +202.2  1173    1083     wire2877/Y           117/117  0.0   +295.9  1437    1231     max_length2885/Y  435/435  0.0
fab_out3 out          +248.0  1181    1083     wire2877/Y           117/117  0.0   +268.2  1463    1231     wire2881/Y        606/606  0.0
fab_in0_ready out     +245.2  1172    1083     wire2877/Y           117/117  0.0   +387.4  1320    1231     wire2877/Y        134/134  0.0
fab_in1_ready out     +277.5  1169    1083     wire2877/Y           117/117  0.0   +353.4  1317    1231     wire2877/Y        134/134  0.0
fab_in2_ready out     +219.3  1177    1083     wire2877/Y           117/117  0.0   +411.1  1326    1231     wire2877/Y        134/134  0.0
fab_in3_ready out     +234.2  1176    1083     wire2877/Y           117/117  0.0   +391.1  1324    1231     wire2877/Y        134/134  0.0
step_done out         +199.8  1169    1083     wire2877/Y           117/117  0.0   +270.8  1316    1231     wire2877/Y        134/134  0.0
edge_ready out        +233.1  1177    1083     wire2877/Y           117/117  0.0   +227.5  1326    1231     wire2877/Y        134/134  0.0
====================  ======  ======  =======  ===================  =======  ====  ======  ======  =======  ================  =======  ====

The table's own rows for tile 3 at SS read::

  tile3_to_spine         setup    730.9   1348.6   1181.2    134.4    116.6     17.8     17.8  wire2877/Y | u_tile3/lane_out_valid$_SDFF_PN0_/CLK -> fab_out3_valid$_SDFF_PN0_/CLK
  tile3_to_spine         hold    -218.6   1059.4   1462.5    534.2    606.1     71.9     71.9  wire2881/Y | u_tile3/lane_out_data[11]$_DFF_P_/CLK -> fab_out3_data[11]$_DFF_P_/CLK

Paths out of the tiles into the spine miss hold by 107 to 139 ps at FF and
190 to 242 ps at SS. The return register is clocked 200 to 239 ps after the
tile's output register at FF and 368 to 424 ps after it at SS. The two clock
paths part at a leaf of the top's tree (clkbuf_leaf_0, 1 and 4, and wire2881
for bank 3), 308 to 387 ps from clk at FF on the early side, so the credit
of 40 to 51 ps at FF (61 to 72 ps at SS) covers only that shared part. Beyond
it the capture path to the return register takes 480 to 516 ps (late) at FF,
while the launch path through the tile pin and the tile's own tree takes 317
to 340 ps (early).

The paths from the tiles into the scheduler miss hold by up to 79 ps at FF
(bank 1) and 40 ps at SS. Their clock paths part at the top's root
(clkbuf_0_clk, or wire2886 below it for banks 2 and 3), 151 to 178 ps from
clk at FF, so they get only 21 to 24 ps of credit, and the scheduler's
capture registers sit 109 to 208 ps after the tiles' launch registers. The
scheduler's and the spine's paths into the tiles meet hold by 64 ps or more
at FF and setup by 312 ps or more at SS.

Ports
-----

The reference register that at_mean_arrival picks in the flat session is not
one of the top's own. Outside an OpenROAD session it skips no macros and
counts every register of the flat netlist, so it picks a partition register
near the mean of the whole block, and a different one in each run:

=========  ===============================================  =====  =====
run        reference register (clock pin)                   early  late
=========  ===============================================  =====  =====
func FF    u_tile0/lane_in_ready$_SDFF_PN0_                 709    799
func SS    u_tile3/u_intake.g_side[3].row_q[1]$_DFF_P_      1083   1231
shift FF   u_tile2/u_intake.staged[7]$_SDFF_PP0_            686    776
shift SS   u_tile2/u_intake.u_address_file.u_macro (rclk)   1055   1193
=========  ===============================================  =====  =====

The flat port figures therefore count from a tile register. In the flow's
OpenROAD sessions the partitions and SRAMs are skipped as macros, so there the
reference is one of the top's own registers and the port figures differ. Against this reference the lane and edge record inputs miss hold
by 91 to 234 ps at FF and 188 to 349 ps at SS, because their capture
registers are clocked 110 to 259 ps (FF) and 229 to 401 ps (SS) after it.
The outputs meet hold by 69.7 ps or more at FF and setup by 228 ps or more at
SS (edge_ready).

Shift mode
----------

Both clocks run at 10 ns, so every class keeps at least 5.6 ns of setup. The
worst path of a class often differs from the functional one (out of the tiles
it is lane_out_valid into fab_out<b>_valid, with the common pin at the root).
Hold misses at SS on the return lanes of banks 0 and 1 (-19.6 and -26.5 ps)
and on every input (-216 to -273 ps). At FF it misses on the same return lanes
(-16.1 and -37.2 ps), from tile 1 into the scheduler (-26.7 ps) and on every
input (-114 to -199 ps). Every other class meets hold in both corners.

What was not checked
--------------------

The figures rest on the SRAMs' typical-only views with their 10% derate where
a clock or data path ends at a macro, and are estimates there. The TT corner
was not run. The table holds only the worst path of each class and check, so
a class's other paths can have other clock paths.
