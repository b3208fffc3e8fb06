Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately broken
input, built in a scratch folder outside the repository, to show that it
fails. None of these inputs is kept.

=============================  ============================================  ==================================
check                          bad input                                     result
=============================  ============================================  ==================================
scripts/check_vt.tcl           placed tile with 40% of its cells swapped     FAIL at 39.9% SLVT
                               to SLVT
scripts/check_vt.tcl, without  the scheduler's final layout with two of      FAIL at 40.2% SLVT (21,160 of
fill, decap and tap cells      every five LVT logic cells swapped to SLVT    52,597 cells)
scripts/check_utilization.tcl  placed tile with every third cell removed     FAIL at 51.9%
scripts/check_floorplan.tcl    placed tile with one SRAM flipped, one lane   6 failures
                               pin moved to the east edge and one plain
                               flop left
scripts/check_floorplan.tcl,   placed tile with one cell moved 0.3 um east   FAIL, 1 cell inside the 1.0 um
keep-outs                      of an SRAM (inside its 1.0 um halo)           keep-out (the script before the
                                                                             fix passed this input)
place stage, check_setup gate  the tile's output delays removed              stopped: check_setup found 548
                                                                             problems
place stage, unmatched names   a port name that does not exist in the SDC    stopped on the STA-0366 line
pdn stage                      the macro grid connection dropped             stopped with PDN-0233
mk/model.mk                    a broken copy of each Murphi model, and a     make exit 2 in each case, and
                               5 s limit                                     "not finished" for the limit
=============================  ============================================  ==================================

The testbench was shown to fail by signoff's mutant runs (29 of 30 and 20 of
20 caught on ume_top) and by hand-made mutants of a scratch copy of the RTL
while it was written.

Keep-out check
==============

The keep-out part of scripts/check_floorplan.tcl built each macro's halo as an
odb::Rect under one Tcl command name, so every new rectangle freed the one
before it, and the list held stale pointers. Printed from the top's placed
database of commit 70f634c, the five keep-outs read back as two alternating
rectangles, one of them u_tile3's and one with coordinates such as
-1488556055 21992 -1878338018 -1151921134. The check therefore reported
"15509 cells inside the 1.0 um keep-out of a macro" at the top, and it passed
the tile with a cell moved into an SRAM halo.

The rectangles are now coordinate lists. On the placed databases of commit
70f634c the corrected script passes at every level, and a separate count of
each top cell's distance to the nearest partition gave 10,382 cells 5 um or
more away, 2,542 from 2 to 5 um, 3,986 from 1 to 2 um and none closer than
1 um.

=========  =====================================  =====================================
level      before the fix                         after the fix
=========  =====================================  =====================================
ume_tile   PASS (keep-outs not truly checked)     PASS, 13 macros, 4,371 scan flops
ume_sched  PASS (keep-outs not truly checked)     PASS, 1 macro, 7,697 scan flops
ume_top    FAIL, 15,509 cells inside a keep-out   PASS, 5 macros, 3,685 scan flops
=========  =====================================  =====================================
