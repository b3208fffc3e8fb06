Partition port budgets from flat timing
=======================================

What was run
------------

On the third pass's layouts (the tile of the third pass, the scheduler of the
second pass, the top after its ECO; the build that runs/signoff.csv names for
those rows):

- make flat-timing, which now also writes the slack of every partition crossing
  (scripts/budget_pins.tcl, 2,788 partition pins in each of the four runs);
- make budgets: scripts/budget_own.tcl times each partition's final netlist and
  extraction against its own functional constraints, at SS and at FF, one
  corner a session, and writes every port's worst setup and hold slack;
  scripts/budgets.py joins the two (doc/floorplan.rst, "Partition port
  budgets", gives the rule).

The budgets that it gave are in constraints/ume_tile.func.sdc and
constraints/ume_sched.func.sdc, by class of ports, after the plan's figures,
which the scan ports keep.

Checks of the derivation
------------------------

- The own session's port slack equals report_checks on the same port:
  lane_in_data[5] of the tile, hold +23.37 ps at FF both ways; lane_out_data[5],
  +59.28 ps both ways.
- Run again with the new budgets in place on the same layouts, every class's
  window came out the same (within 0.1 ps, rounding), and so did its budget: the
  windows do not depend on the budget, as the rule says.
- budgets.py stops with BUDGETS FAIL on a missing input (seen with an empty
  folder for the own sessions), on an unparsed delay line or target, on a class
  that matches no port, and on sessions of two corners timed against different
  budgets. An earlier version read the budgets from constraints/ and, once the
  new budgets stood there, joined them with slacks timed against the old ones;
  the own session now keeps a copy of the constraints it read, and budgets.py
  reads that copy.

Figures (ps)
------------

Worst slack of each class in flat timing and in the partition's own session at
the plan's budgets, over the SS and FF corners and the four tiles:

===============  =========  ========  ==========  =========
class            flat hold  own hold  flat setup  own setup
===============  =========  ========  ==========  =========
tile lane in     33.8       7.5       540.2       274.4
tile sched in    49.6       6.6       174.3       127.1
tile reset       136.0      111.5     339.5       26.4
tile lane out    8.0        40.4      553.1       -0.3
tile staged out  95.3       60.3      444.7       85.3
sched edge in    19.2       -2.9      368.6       67.3
sched staged in  95.3       6.8       444.7       312.4
sched reset      83.5       47.3      359.9       32.4
sched tile out   49.6       30.6      174.3       11.6
sched edge out   28.6       34.5      681.5       75.8
===============  =========  ========  ==========  =========

The hold cells of the third pass's top, by where their chain starts
(scripts/hold_cells.tcl on its final database): 5,294 in all; 1,877 between
the top's own scan registers; 2,248 behind the fabric inputs and 288 behind
the edge record input, whose minimum delays are the block's port budgets; 803
on the tiles' lane outputs (775 data, 28 tag).

The tile's lane outputs first took the outside's bound of their empty window
(-100 ps), which would have put the hold delay of that last group in the tiles.
Built so (make in a clean clone, commit e24d6ea), the tile's global route stage
took 650 hold buffers and 7% more cell area, left scan inputs 27.4 ps short
(RSZ-0064), its legalization added 6% of wire length (HPWL 194,775 to 207,067
um), and its incremental global route then ran 68 minutes in maze routing
without ending, where the whole stage had taken 22 minutes in the third pass.
It was stopped. The lane outputs now take the tile's own bound (-45 ps), and
the top repairs the rest, as it did in the third pass. Built again so (commit
64c190e), the same stage found 5,047 hold endpoints (5,185 before), took 1,109
hold buffers (+6.4% area), left the scan inputs 28.7 ps short (RSZ-0064),
added 5% of wire length in legalization, and ended in 29 minutes. So the hold
margin of 17 ps at global route, used on the tile for the first time in this
pass, finds most of the endpoints (5,047 against 266 lane outputs); what made the first
incremental route run so long was not traced.

What was not done
-----------------

- The shift mode's scan ports keep the plan's budgets (minimum 0). The own
  sessions timed most scan registers not at all in shift mode until
  scripts/shift_enable.tcl (OpenSTA passes no edge through a clock gate whose
  SE is held at 1); the scan crossings were not derived again after that.
- The budgets come from one set of layouts. The layouts built with them have
  not been measured against them yet.
