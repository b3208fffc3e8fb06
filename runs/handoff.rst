Hand-off views of the final layouts
===================================

`make handoff` and `make -k check-handoff` were run in a clone at commit
70f634c on that commit's final layouts (every level built from synthesis on
an empty build folder, runs/repair-vt.rst), one OpenROAD or OpenSTA session
in one thread at a time. The views took 5 minutes and their read-back check
7 minutes. Both exited 0.

Views
-----

Each level gets eleven files in build/handoff/<level>/ and a manifest that
lists each with its size, MD5 and the commit of the checkout that wrote it.
The manifest of ume_top::

  ume_top.gds               149806996  a7ca49b6a78cd6dc2dc3ad56b7dcb8d6  70f634c6...  layout stream
  ume_top.lef                  391683  ec7e6ea494ba14f5d46c3a0f670701b1  70f634c6...  abstract
  ume_top_slow.lib            1969845  5ef1a660ad5e4792d46d31561ca13707  70f634c6...  timing model at SS
  ume_top.v                   2030728  15aa7dc29b4a7fd8f19bd523876502f4  70f634c6...  netlist without fill, decap and tap cells
  ume_top.spef               24775776  04e178dd5403e3f45cccd107f19f503e  70f634c6...  parasitics from the kit's one extraction rule set, read at every corner

The LEF abstracts are blocks of 241.164 x 71.28 um (ume_tile), 94.5 x
146.34 um (ume_sched) and 355.752 x 305.37 um (ume_top), with signal pins and
obstructions up to M6 in the partitions and M7 at the top, and VDD and VSS
pins on the top routing layer. Nothing is drawn on M8 or M9.

Read-back
---------

Every check passed. Timing of each level from its hand-off netlist, SPEF and
SDC in OpenSTA matched the flow's database, parasitics and constraints read
by OpenROAD to the picosecond.

=========  =====  ========  =======  ========  =======  =====  ===========
level      mode   setup SS  hold SS  setup FF  hold FF  pins   instances
=========  =====  ========  =======  ========  =======  =====  ===========
ume_tile   func   +36.396   +11.348  +132.007  +4.438   615    63,512
ume_tile   shift  +5272.2   +36.324  +5532.8   +4.438
ume_sched  func   +10.548   +20.724  +144.899  +1.263   328    113,369
ume_top    func   +52.569   +24.421  +270.973  +11.941  2,419  96,710
ume_top    shift  +5381.9   +41.726  +5656.2   +14.850
=========  =====  ========  =======  ========  =======  =====  ===========

Slacks are in ps, pins are the signal pins of the LEF, which equal the
netlist's ports and every Liberty view's pins, and instances are those of the
DEF, none of them unplaced. Each LEF and its Liberty views were read into a
test top, which linked and placed the block. The GDS top cell of each level
has the LEF's size.

The sign-off run of ume_top on the same layout reports setup +51.1 ps at SS
and hold +11.9 ps at FF (runs/signoff.csv). The hand-off timing, like the
flow's, reads the flow's own SPEF, while sign-off extracts its own parasitics
for each corner. The 1.5 ps between the setup figures was not traced
further.

Clock tree arcs
---------------

The top's Liberty views first gave a rising clk edge a min clock tree arc of
367.8 ps and a max of 229.2 ps at FF, so the max lay below the min and below
most of the top's own registers. OpenSTA's clock latency report on the same
session shows where the figure comes from::

  367.80542         network latency lane_in_data[844]$_DFF_P_/CLK
          229.20024 network latency u_sched/clk
  0.00000 208.48517 internal clock latency
  367.80542 437.68542 latency

write_timing_model took the network latency to u_sched's clock pin as the
latest insertion and left out the 208.5 ps of u_sched's own clock tree arc,
which the latency report adds. The partitions' models have no partition
below them and were not affected. flow/handoff.tcl now sets the clock tree
arcs of every clock pin from the latency report of its session (one corner,
no derate, no driving cell), and make check-handoff compares them with a
latency report of the database at SS, TT and FF, within 1 ps. Run on the
earlier top model at FF, the check failed::

  FAIL ume_top fast: clock tree arcs of clk rise: min 367.805 ps, database 367.805 ps, max 229.200 ps, database 437.685 ps (tolerance 1.0 ps)

The tile's FF model written again with the change was byte for byte the same
as before.

Broken views
------------

The check was run on a copy of the tile's views with one fault each
(HANDOFF_VIEWS pointing at the copy):

=======================================  ==================================================
fault                                    result
=======================================  ==================================================
pin lane_in_data[17] removed from the    FAIL in the manifest (size), in the pin comparison
LEF                                      with the netlist and all three Liberty views, in
                                         the test top and in the DEF comparison
the first net's parasitics removed from  FAIL in func and shift: 27 drivers unannotated,
the SPEF, manifest entry updated         the database 26
=======================================  ==================================================

Not checked
-----------

The Liberty views were not compared with timing of the netlist at their
boundary arcs, and no block was placed from them in a chip-level flow beyond
the test top. The release views were built again by `make handoff` at
commit 22e9881 on the closing run's layouts (runs/closing-run.rst), and
`make check-handoff` passed all of its 123 checks on them, with the figures
above.
