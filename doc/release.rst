Ergene-UME release 1.2
======================

Release 1.2 delivers the user-memory engine as the hard block ume_top, with
the abstracts of its partitions ume_tile and ume_sched. It is release 1.1
with one fault of the control port mended: when a control reset fell in the
ctl_clk cycle after the control side took reg_req, and the requester changed
reg_we, reg_addr or reg_wdata as the reset fell, the core performed the
access shown after reg_req fell instead of the one requested. The control
port now takes the request fields at the edge that takes reg_req, so a
request passed on after a control reset carries its own address and data
(runs/control-reset-fields.rst). A request cut by a control reset keeps its
fields and answer only while the ctl_clk period exceeds three clk periods
(Ergene-UME interface, Resets).

Only ume_top's RTL changed. The partitions' layouts and views are
those of release 1.1, byte for byte but for the run dates in their GDS and
SPEF files (runs/release-1.2-digest.txt). ume_top
was laid out again from synthesis in a clean build of commit 1948e02
(runs/build-1948e02.rst), which failed the top's clocks check on one port
register, and its ECO and later stages were built again from that build
folder at commit 18bee14, whose top ECO step joins a clock leaf split off a
group and lying late to a near leaf of the group (runs/build-18bee14.rst).
The views were written by `make handoff` at commit 18bee14, and the commits
of release 1.2 after it change only records and documents.

The design is signed off. Every level gives SIGNOFF PASS, flat timing passes,
every own check passes and `signoff run --release` passes at every level. The
open items below are no failed check.

Views
-----

`make handoff` writes the views of each level to build/handoff/<level>/,
with a manifest that gives each file's size, MD5 and commit. None is kept in
the repository.

=====================  ==============================================================
file                   contents
=====================  ==============================================================
<level>.gds            layout stream
<level>.def            placed and routed layout
<level>.lef            abstract: pins, obstructions up to M6 (partitions) or M7 (top),
                       supply pins on the top routing layer
<level>_slow.lib,      timing models at SS, TT and FF from the final extraction, with
_typical.lib,          the clock tree arcs of every register
_fast.lib
<level>.v              netlist without fill, decap and tap cells
<level>_physical.v     netlist with them
<level>.spef           parasitics of the final extraction
<level>.func.sdc,      constraints of the functional and scan shift modes, written
<level>.shift.sdc      resolved to plain SDC
manifest.txt           the list above with sizes, checksums and the commit
=====================  ==============================================================

`make check-handoff` read every view of release 1.2 back with the tool that
consumes it and passed all 123 checks, among them::

  PASS ume_tile manifest: 11 files of commit 18bee14e4381, sizes and checksums agree
  PASS ume_sched manifest: 11 files of commit 18bee14e4381, sizes and checksums agree
  PASS ume_top manifest: 11 files of commit 18bee14e4381, sizes and checksums agree

Sign-off
--------

==========  ============  ======  ========  ========  =========  ========
level       verdict       checks  setup SS  hold FF   port skew  power
==========  ============  ======  ========  ========  =========  ========
ume_tile    SIGNOFF PASS  28      +6.5 ps   +9.7 ps   27.2 ps    75.1 mW
ume_sched   SIGNOFF PASS  28      +5.0 ps   +1.0 ps   37.1 ps    6.5 mW
ume_top     SIGNOFF PASS  29      +21.3 ps  +14.2 ps  48.6 ps    315.9 mW
==========  ============  ======  ========  ========  =========  ========

Figures from runs/signoff.csv and each level's report of the build of
commit 18bee14 (port skew: the worst port register from the mean, limit
58.8 ps). The read latency is 9 cycles on every bank on RTL and in all 48
gate-level runs of the top's final netlist. Flat timing passes in func and
shift at SS and FF (func SS +4 ps of setup for the whole design, +3 ps of
hold at FF), and the own checks pass: floorplan, utilization and Vt, scan
shift (4, 4 and 24 chains), four-state simulation, make throughput-reverse
(64.00 cycles a step), bus plan and budgets.

`signoff run --release` was run on each level after the build, from the
clone of commit 18bee14 placed beside the specification's locked limits, so
that lock compared them, each with a report folder of its own::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Open items
----------

=============================  ================================================================
item                           state
=============================  ================================================================
control reset at fast ctl_clk  a request cut by a control reset keeps its fields and answer
                               only while the ctl_clk period exceeds three clk periods; at
                               ctl_clk 0.9 ns a probe bench saw the next request take the
                               dropped one's answer (doc/design_review.rst, C2)
surviving mutants              two macro clock inversions and six tile mutants of the
                               latency-9 RTL that no legal input was found to reach
                               (runs/mutants.rst)
tile insertion                 285.2 ps mean at FF against the aim of about 200 ps
                               (runs/clock-distribution.rst)
partition budgets              the minimum window of the tile's lane outputs is empty on the
                               final layouts; the crossing passes flat timing
                               (doc/floorplan.rst, Release 1.2 layouts)
ECO route                      an ECO round's route can stop on DRT-1231 at a register that
                               the round did not change and is routed again around it; the
                               cause is not known
drop share                     the plan gives 1% to each level, so the chip grid has no share
                               of the 2% by the plan; on the measured drops it may add 0.87% on
                               VDD and 0.79% on VSS (doc/integration.rst, Power)
mirrored placement             no mirrored copy of the engine has been built or timed
=============================  ================================================================

Release 1.1
-----------

Release 1.1 delivers the user-memory engine as the hard block ume_top, with
the abstracts of its partitions ume_tile and ume_sched. It is the release 1.0
design with the read latency L reduced from 10 to 9 cycles on every bank: the
tile reads and releases the staging row straight from its fire ports, so a
lane that sends each full-bank step in the exact reverse of its fire order
keeps 64.00 cycles a step, which was release 1.0's one miss.

The layouts come from one `make signoff SIGNOFF_ARGS=--record` of commit
18f4fca in a clean checkout with an empty build folder
(runs/latency-9-build.rst), continued in the same build folder at commit
c53e31c. That commit adds the top's own ECO step (flow/ume_top_eco.tcl), so
only the top's ECO and the stages after it were built again, and the partitions
are those of the first run (runs/top-edge-intake.rst). The views were written
by `make handoff` at commit 1ff6e50, and commit 66809af, which carries the
release 1.1 note, adds only records and documents to it.

Release 1.1 was signed off: every level gave SIGNOFF PASS, flat timing
passed, every own check passed and `signoff run --release` passed at every
level.

The control port of release 1.1 has a fault found after it: when a control
reset falls in the ctl_clk cycle after the control side took reg_req, and the
requester changes reg_we, reg_addr or reg_wdata as the reset falls, the core
performs the access shown after reg_req fell instead of the one requested
(runs/control-reset-fields.rst). Release 1.2 mends it.

`make check-handoff` read every view of release 1.1 back with the tool that
consumes it and passed all 123 checks, the last three being::

  PASS ume_tile manifest: 11 files of commit 1ff6e50b22b0, sizes and checksums agree
  PASS ume_sched manifest: 11 files of commit 1ff6e50b22b0, sizes and checksums agree
  PASS ume_top manifest: 11 files of commit 1ff6e50b22b0, sizes and checksums agree

Sign-off
~~~~~~~~

==========  ============  ======  ========  ========  =========  ========
level       verdict       checks  setup SS  hold FF   port skew  power
==========  ============  ======  ========  ========  =========  ========
ume_tile    SIGNOFF PASS  28      +6.5 ps   +9.7 ps   27.2 ps    75.1 mW
ume_sched   SIGNOFF PASS  28      +5.0 ps   +1.0 ps   37.1 ps    6.5 mW
ume_top     SIGNOFF PASS  29      +17.7 ps  +14.4 ps  46.9 ps    315.9 mW
==========  ============  ======  ========  ========  =========  ========

Figures from each level's report of that build (port skew: the worst port
register from the mean, limit 58.8 ps). The read latency is 9 cycles on
every bank on RTL and in all 48 gate-level runs of the top's final netlist.
Flat timing passes in func and shift at SS and FF (func SS +7 ps of setup for
the whole design, +3 ps of hold at FF), and the own checks pass: floorplan,
utilization and Vt, scan shift (4, 4 and 24 chains), four-state simulation,
make throughput-reverse (64.00 cycles a step), bus plan and budgets.

`signoff run --release` was run on each level after the build, from a clone
of the repository at commit 1ff6e50 placed beside the specification's locked
limits, so that lock compared them, each with a report folder of its own::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three runs read the build folder of the release build and ran side by
side (tile and scheduler from 18:08, top from 18:45, the last ending at
20:03).

Release 1.0
-----------

Release 1.0 delivers the user-memory engine as the hard block ume_top, with
the abstracts of its partitions ume_tile and ume_sched, built by one `make
signoff` in a clean checkout with an empty build folder (runs/closing-run.rst)
and by `make handoff` on its layouts. The RTL is that of commit 1b37bb0 and
the flow that of commit 70f634c, and release 1.0 is the state of commit
606d454. Commits after it change the RTL and the flow for the next release
(README), so the views of release 1.0 are built from commit 606d454.

The design is not signed off. Every level gives SIGNOFF PASS and flat timing
passes, but one of the project's own checks fails: with every lane sending a
full bank's operands in the exact reverse of their fire order, every second
step takes 65 cycles instead of 64 (Known misses).

Views
~~~~~

`make handoff` writes the views of each level to build/handoff/<level>/,
with a manifest that gives each file's size, MD5 and commit. None is kept in
the repository.

=====================  ==============================================================
file                   contents
=====================  ==============================================================
<level>.gds            layout stream
<level>.def            placed and routed layout
<level>.lef            abstract: pins, obstructions up to M6 (partitions) or M7 (top),
                       supply pins on the top routing layer
<level>_slow.lib,      timing models at SS, TT and FF from the final extraction, with
_typical.lib,          the clock tree arcs of every register
_fast.lib
<level>.v              netlist without fill, decap and tap cells
<level>_physical.v     netlist with them
<level>.spef           parasitics of the final extraction
<level>.func.sdc,      constraints of the functional and scan shift modes, written
<level>.shift.sdc      resolved to plain SDC
manifest.txt           the list above with sizes, checksums and the commit
=====================  ==============================================================

The views of this release were written at commit 22e9881 from the layouts of
the closing run. `make check-handoff` read every view back with the tool that
consumes it and passed every check (123 in all): each level timed from its
hand-off netlist, SPEF and SDC gives the slacks of its database, the LEF pins
equal the netlist's ports and every Liberty view's pins, the Liberty clock
tree arcs equal the database's clock latency at SS, TT and FF, each block
links and places in a test top, and the DEF and GDS have the LEF's size
(runs/handoff.rst).

Sign-off
~~~~~~~~

The closing run gave every level SIGNOFF PASS (runs/closing-run.rst,
runs/signoff.csv).

==========  ============  ========  ========  ========  ==============
level       verdict       checks    setup SS  hold FF   power
==========  ============  ========  ========  ========  ==============
ume_tile    SIGNOFF PASS  27        +36.4 ps  +4.4 ps   74.6 mW
ume_sched   SIGNOFF PASS  27        +10.5 ps  +1.3 ps   6.5 mW
ume_top     SIGNOFF PASS  28        +51.1 ps  +11.9 ps  313.9 mW
==========  ============  ========  ========  ========  ==============

Flat timing of the three levels passes in func and shift at SS and FF, and the
project's own checks pass (floorplan, Vt, scan shift, four-state simulation,
bus plan and budgets) except make throughput-reverse, the miss listed below.

`signoff run --release` was run on each level after the closing run, from
clones of the repository at commit 22e9881 placed beside the specification's
locked limits, so that lock compared them, each with a report folder of its
own::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The scheduler's and the top's runs read the closing run's build folder. The
tile's ran at 03:03, before the closing run had finished the tile, on the
build of commit 70f634c (runs/repair-vt.rst), whose final DEF, netlist, LEF
and Liberty views of the tile are byte-identical to the closing run's.

Known misses
~~~~~~~~~~~~

=============================  ================================================================
item                           state
=============================  ================================================================
throughput, reversed lane      64.50 cycles a full-bank step (1.008 against 1.0) on RTL when
                               each lane sends its operands in the exact reverse of the fire
                               order; the last operand of a step can be staged only one cycle
                               after its pick is due (runs/throughput-reverse.rst); make
                               throughput-reverse fails, and the item stands in
                               signoff/pending
surviving mutants              two macro clock inversions and four tile mutants that no legal
                               input reaches (runs/mutants.rst)
tile insertion                 283.8 ps mean at FF against the aim of about 200 ps
                               (runs/clock-distribution.rst)
partition budgets              the budgets in force were derived on the third pass's layouts;
                               on the final layouts two minimum budgets lie outside their
                               windows (doc/floorplan.rst, Release 1.0 layouts)
tile ECO route                 each ECO round of the tile stops once on DRT-1231 at a register
                               that the round did not change and is routed again around it,
                               about 50 minutes a round; the cause is not known
drop share                     the plan gives 1% to each level, so the chip grid has no share
                               of the 2% by the plan; on the measured drops it may add 0.86% on
                               VDD and 0.75% on VSS (doc/integration.rst, Power)
mirrored placement             no mirrored copy of the engine has been built or timed
=============================  ================================================================
