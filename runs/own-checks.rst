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
