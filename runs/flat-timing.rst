Flat timing of the routed levels
================================

make flat-timing ran scripts/flat_timing.tcl in sta on the final netlists of
ume_top, ume_tile (four copies by their instance paths) and ume_sched, with
each level's SPEF from its final stage joined at the partition pins into one
flat file (148,574 nets, 2,777 block pins joined, no driver left without
parasitics). The top's SDC of each mode was read with propagated clocks, and
the SRAMs kept their doubled derate. Each of the four runs (func and shift,
SS and FF) took a few minutes on one thread. All four report FLAT FAIL,
because some boundary and the whole design have negative slack.

=========  ==============  =============
run        whole setup ps  whole hold ps
=========  ==============  =============
func SS    -23             -324
func FF    +198            -218
shift SS   +5,366          -237
shift FF   +5,556          -170
=========  ==============  =============

The setup miss at SS is the scheduler's own (arrive_rank[32] to
g_bank[3].u_engine.next_key[4], -23.5 ps in its sign-off run too). The worst
hold is at the top's lane inputs, from fab_in3_data[129] to the spine's
operand buffer (-218 ps at FF), where the input's minimum delay of 0 counts
from the top's mean arrival and the spine registers sit later, after the top
was balanced to the partitions' insertion delay.

Boundaries, functional mode (setup at SS, hold at FF, in ps; the per-segment
figures are in the bus plan):

=====================  =====  =====  =====  =====
boundary               bank0  bank1  bank2  bank3
=====================  =====  =====  =====  =====
sched to tile, setup   +97    +131   +240   +274
sched to tile, hold    +183   +148   +134   +88
tile to sched, setup   +590   +693   +692   +593
tile to sched, hold    -25    -70    -48    +31
spine to tile, setup   +335   +370   +342   +414
spine to tile, hold    +48    +50    +1     +4
tile to spine, setup   +828   +834   +733   +635
tile to spine, hold    -77    -74    -104   -90
=====================  =====  =====  =====  =====

Every boundary meets setup, the closest being cfg_clear from the scheduler
into the intake of tile 0. The hold misses are all on paths that leave a tile,
whose port registers are clocked up to 150 ps apart inside it
(runs/tile-signoff.rst), and on the top's own input registers. The figures
rest on the SRAMs' typical-only views with a 10% derate and are estimates
where a path touches an SRAM.

With the tile of the second pass
--------------------------------

The tile was rebuilt with its clock gates copied and its groups balanced on
global route parasitics (runs/clock-groups.rst), and `make flat-timing` ran
again on its final netlist and SPEF with the scheduler and the top of the last
pass. The top's tree was balanced to the earlier tile's views, so these
figures show the new tile in the old top. Worst of func SS and func FF, in ps:

=====================  =====  =====  =====  =====
boundary               bank0  bank1  bank2  bank3
=====================  =====  =====  =====  =====
sched to tile, setup   +227   +261   +370   +403
sched to tile, hold    +75    +40    +26    -19
tile to sched, setup   +413   +515   +514   +422
tile to sched, hold    +69    +23    +45    +124
spine to tile, setup   +426   +460   +435   +466
spine to tile, hold    +25    +29    -25    -22
tile to spine, setup   +642   +648   +547   +449
tile to spine, hold    -35    -25    -80    -60
=====================  =====  =====  =====  =====

::

  FLAT func_SS whole setup -0.023 hold -0.232
  FLAT func_FF whole setup 0.255 hold -0.163
  FLAT shift_SS whole setup 5.372 hold -0.107
  FLAT shift_FF whole setup 5.558 hold -0.090

The paths into the scheduler now meet hold, the scheduler's path into tile 3
misses it by 19 ps, and the paths out of the tiles miss by 7 to 39 ps at FF
(74 to 104 before) and by 25 to 80 ps at SS. The
whole design's worst setup is still the scheduler's own path, and its worst
hold is still at the top's lane inputs.

Second pass, every level rebuilt
--------------------------------

`make flat-timing` on the final netlists and SPEF of the second pass: the
tile and the scheduler after their ECO, and the top rebuilt against their
views (runs/top-second.rst). The flat SPEF joined 174,443 nets at 2,777 block
pins with every driver annotated. Worst of func SS and func FF, in ps:

=====================  =====  =====  =====  =====
boundary               bank0  bank1  bank2  bank3
=====================  =====  =====  =====  =====
sched to tile, setup   +14    +52    +217   +251
sched to tile, hold    +169   +158   +108   +75
tile to sched, setup   +469   +584   +537   +473
tile to sched, hold    -33    -79    -36    +49
spine to tile, setup   +312   +341   +344   +350
spine to tile, hold    +137   +143   +67    +64
tile to spine, setup   +744   +754   +676   +718
tile to spine, hold    -194   -190   -242   -219
=====================  =====  =====  =====  =====

::

  FLAT func_SS whole setup -0.016 hold -0.349
  FLAT func_FF whole setup 0.313 hold -0.234
  FLAT shift_SS whole setup 5.460 hold -0.273
  FLAT shift_FF whole setup 5.644 hold -0.199

The top to the scheduler has +165 ps of setup and -19 ps of hold at FF, the
scheduler to the top +632 and -87 ps at SS. The whole design's setup miss is
now the tile's own (config_valid into the staging register file, -16 ps, as
in its sign-off run), and its worst hold is the top's lane input
fab_in3_data[140] into the spine's operand buffer (-349 ps at SS). The paths
from the tiles to the spine miss hold by 190 to 242 ps at SS. There the
top's return register is clocked 424 ps after the tile's output register
(1,437 against 1,013 ps at SS, derates included). The top's ECO, which
balances the top's registers against the partitions' on extracted
parasitics, was held back (runs/top-second.rst). The paths between
the scheduler and the tiles are within 80 ps of hold and keep at least 14 ps
of setup (cfg_clear into tile 0).
