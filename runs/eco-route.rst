ECO routing
===========

The ECO stage repairs the last misses on the routed and extracted database.
Its detailed route had stopped in both partitions on scan pins that its edits
did not touch::

  [ERROR DRT-1231] Pin g_column\[0\].u_column.pending_mask\[43\]$_SDFF_PP0_/SE does not have access point
  [ERROR DRT-1231] Pin g_bank\[0\].u_engine.g_staged\[1\].row\[8\]$_SDFFE_PP0P_/SE does not have access point
  [ERROR DRT-1231] Pin u_pipeline.s4_data\[107\]$_DFF_P_/SI does not have access point

The router raised it late in a pass, one pin at a time, so each stop cost a
whole pass. Three ways of keeping most wires were tried on the tile and none
passed:

=====================================================  =====================================
trial                                                  result
=====================================================  =====================================
wires of the named pin's net cleared, route again      passed that pin, stopped on the next
                                                       one, three times
every net of every cell on a changed net cleared       same stop, round 1 (75 nets cleared)
new cells kept two sites from their neighbours         same stop, round 1
=====================================================  =====================================

The logs of those runs show why keeping wires gained nothing. The router read
the guides of every net (249,254 in the tile), assigned tracks to all of them
and took as long over its first pass as the route stage did (25 minutes on
the tile). The stage now destroys the wires of every signal and clock net
after the edits and routes the whole block again from its guides, with the
new and resized cells joined by incremental global routing. The pins that
stopped it are then routed as in the route stage, which never met DRT-1231.
The ECO stage runs on more threads than the others (6 for the tile, 8 for the
scheduler), since it is a full detailed route.

Tile
----

Before its repairs, the stage now also splits clock leaves whose registers lie
over 50 um from their buffer (6 leaves) and balances the clock groups again
on the extracted parasitics (runs/clock-groups.rst). It then repaired 30 slew
nets with 13 buffers, 42 setup endpoints and 1,523 hold endpoints with 2,350
hold buffers (hold at the stage's view from -62.5 to +5.0 ps), 2,602 cells
added, moved or resized in all. The route took 74 minutes on 6 threads::

  [INFO DRT-0199]   Number of violations = 8343.
  ...                                     1426, 783, 37, 18, 18
  [INFO DRT-0199]   Number of violations = 0.

The first run of this stage was lost: its script was rewritten while it ran,
and openroad, which reads its script as a stream, read the new bytes after
its last command and stopped with an error. Make then ran the stage without
repairs, as it does after a failure. The stage was run again unchanged.

Scheduler
---------

The scheduler's ECO repaired 2 slew nets with 4 buffers, 6 setup endpoints
and 5 hold endpoints (36 cells added or changed), and routed the whole block
again in 168 minutes on 8 threads (22,338, 3,934, 3,240, 82, 8, 8 and 0
violations after its passes). The stage's view on the extracted result
(final stage) gave setup -0.1 ps at SS and hold +3.7 ps at FF, against
-23.5 and +1.8 before.

Results
-------

Extracted figures of the final stage, before and after the ECO (the tile's
from the first run of `signoff run` on this layout):

=========================  ==================  ==================
item                       before              after
=========================  ==================  ==================
tile setup, SS             -13.2 ps            -16.7 ps (3 ends),
                                               output -63.2 ps
tile hold, FF              -45.7 ps, 557 ends  -15.8 ps, 39 ends
tile hold, SS              -58.2 ps, 297 ends  -9.1 ps, 25 ends
tile slew over 320 ps, SS  82 pins             23 pins
tile port skew, SS         95 ps, 84 of 782    111 ps, 10 of 782
sched setup, SS            -23.5 ps            -0.1 ps
sched hold, FF             +1.8 ps             +3.7 ps
=========================  ==================  ==================

Two faults of the stage were found in the tile's result. The repair sees the
wires of nets that it changes as wire load, so repair_design left long nets
unbuffered (lane_out_data[141]: a NOR2x1 at x = 59 um driving its register at
x = 7.6 um, 598 ps of slew at SS), and hold buffers placed away from their
loads now drive long wires. The clock leaves that the stage split put their
new buffer at the far registers' centre, whose input wire the balance could
not see, so those registers came out late (lane_out_valid 111 ps after the
mean at SS). Both need the stage to time new nets on placement parasitics,
and that is not yet done.

Changed nets on their own route
-------------------------------

The stage now routes the nets that its edits change globally, in the same
incremental session, and times them on an estimate of that route. OpenSTA
drops a corner's parasitics when it reads another SPEF for that corner, so
flow/merge_spef.py writes one SPEF a corner: the extracted file with every
changed net replaced by its global-route estimate, or by its placement
estimate where the incremental route left the net alone. Changed nets are
those that gained, lost or moved a pin. The constraints are read again after
each merge, since the port budgets' reference register is chosen on the
parasitics in place. Only the changed nets, and those of the cells beside a
new cell in its row, lose their wires before the detailed route; a stop on
DRT-1231 falls back to routing every net again.

The stage was tried on the second pass's routed tile (6 threads), in a
scratch checkout::

  merged SPEF: 22903 nets extracted, 344 estimated, 1 touched nets without an estimate
  [INFO RSZ-0034] Found 30 slew violations.
  [INFO RSZ-0038] Inserted 14 buffers in 32 nets.
  [INFO RSZ-0046] Found 1244 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 873 hold buffers.
  merged SPEF: 21396 nets extracted, 3790 estimated, 180 touched nets without an estimate
  [INFO RSZ-0046] Found 7 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  cells added, removed, moved or resized: 2166
  nets to route again: 3977

The first repair of slew now saw 30 nets over the limit that the old stage,
which took new wires as load, had not. The second hold round found 7
endpoints that the first had left, once the first round's buffers had a
route. The detailed route kept the other nets' wires; its first pass over the
die took 16 minutes with 5,118 violations and its second left 1,425, and it
then stopped on two scan inputs of registers beside new hold buffers::

  [ERROR DRT-1231] Pin u_pipeline.s4_data\[142\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_pipeline.s4_data\[107\]$_DFF_P_/SI does not have access point
  incremental detailed route stopped: DRT-1231

The stage fell back to routing every net, and that route was stopped by hand
after its first pass (9,842 violations) to free the cores for the top's
route, so this trial has no final figures. Two changes followed it and are
untried: the nets of cells beside a new cell in its row now lose their wires
too, since a new cell can block a neighbour's pin access, and the 180 changed
nets without a global-route estimate take the placement estimate.

The tile of this pass went through the earlier form of the stage (full route
of every net, new nets taken as wire-free), in 25 minutes, 2,077 cells
changed and 1,232 hold buffers; its figures are in the clock distribution
record.

The top's ECO
-------------

The top's ECO had been held back since the second pass, whose 7,188 new cells
crowded the spine and left 44,709 router violations. On the third pass's top
(runs/clock-distribution.rst) it was run by its script with repairs on, as
make now runs it (6 threads, 34 minutes). Balanced on the extraction, the
north-east box's capture registers took 2 delay buffers (387.0 and 601.5 ps
at FF and SS against aims of 391.4 and 615.0) and its launch registers 1,
and u_sched's pin 2. Then::

  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 362 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 280 hold buffers.
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  cells added, removed, moved or resized: 374
  nets to route again: 2219
  [INFO DRT-0199]   Number of violations = 3561.
  [INFO DRT-0199]   Number of violations = 317.
  [INFO DRT-0199]   Number of violations = 0.

The incremental route met no DRT-1231 here. The flow's final report on the
new extraction gives setup +31.4 ps at SS, hold +39.8 ps at SS and +8.1 ps at
FF, against -16.9, +22.2 and +3.1 before the ECO. A run of the timing, clock
and electrical checks of `signoff run` then found no miss: setup, hold, port
skew at every corner and slew all pass, where the route stage's layout had
missed setup on 22 edge record inputs, port skew on 167 registers at SS and
slew on up to 92 pins. The ECO's repair_design saw only 4 slew nets on its
estimate; how the other slew misses were cleared (the re-routed nets, the
resized cells or a changed reference register) was not traced.

The full sign-off run of this layout (--record, 12 cores, 40 minutes)::

  SIGNOFF OPEN ume_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check passed but levels, which needs the partitions' own runs to pass:
DRC on 224 of the 1,116 windows (39 minutes), LVS, IR drop, setup +31.4 ps,
hold +8.1 ps, port skew at every corner, clock slew and slew. `make scan-sim`
passes all 24 chains on its netlist, and flat timing with it passes in func
SS, shift SS and shift FF and fails in func FF only on the tile's own hold
miss.
