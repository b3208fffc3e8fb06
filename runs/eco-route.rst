ECO routing
===========

The ECO stage repairs the last misses on the routed and extracted database,
and its detailed route had stopped in both partitions on a scan pin that its
edits did not touch::

  [ERROR DRT-1231] Pin g_column\[0\].u_column.pending_mask\[43\]$_SDFF_PP0_/SE does not have access point
  [ERROR DRT-1231] Pin g_bank\[0\].u_engine.g_staged\[1\].row\[8\]$_SDFFE_PP0P_/SE does not have access point

The router raises it late in its first pass, about 80% through the tile, so
each stop costs a whole pass (16 minutes on three threads in the tile). Trials
on the tile's routed database of the last pass, with the same repair of 5
slew buffers each time:

=====================================================  =====================================
trial                                                  result
=====================================================  =====================================
wires of the named pin's net cleared, route again      round 2 passed that pin, stopped on
                                                       u_pipeline.s4_data\[133\] SI
every net of every cell on a changed net cleared       same stop, round 1 (75 nets cleared)
new cells kept two sites from their neighbours         same stop, round 1
=====================================================  =====================================

The stage now reads the router's messages, clears the wires of each named
pin's net and routes again, at most three times. If the repairs still cannot
be routed, make runs the stage again without them, which keeps the routed
database as it is. The two other trials did not change the stop and were not
kept.

Tile
----

The tile's ECO after this pass's tree and route stages (runs/clock-groups.rst)
repaired 30 slew misses with 13 buffers, 12 setup endpoints, and 885 hold
endpoints with 1,290 hold buffers, and routed 2,429 nets again. Its first pass
passed the point of the earlier stop, and the violations fell from 3,218 to
1,090 in the second pass, but the third pass stopped 35 minutes in on another
scan input::

  [ERROR DRT-1231] Pin u_pipeline.s4_data\[107\]$_DFF_P_/SI does not have access point

With no time left for the two more rounds that the stage allows, it was
stopped and run again without repairs, as make does after a third stop, so
the tile went to GDS with the extracted figures of its route stage (setup
-13.2 ps at SS, hold -45.7 ps at FF).

Scheduler
---------

The scheduler's route came out as in the last pass (extracted setup -23.5 ps
at SS, hold +1.8 ps at FF). Its ECO inserted 4 slew buffers and 5 hold buffers,
repaired 6 setup endpoints and routed 108 nets again. Round 1 stopped on the
scan enable pin above after 14 minutes. Round 2, with that pin's net of 52
pins cleared as well, had 4,731 violations after its first pass and still
3,910 at 90% of its second, 33 minutes in. That route was stopped, so the scheduler keeps the
layout of the last pass, whose sign-off figures stand (runs/sched-signoff.rst).
Why the second round starts with so many more violations than the first was
not found.
