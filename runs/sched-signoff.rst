Scheduler sign-off run
======================

The scheduler routed with no violation in 145 minutes (runs/pin-access.rst)
and went to GDS from its routed database with the net renaming alone, since
the ECO stage's detailed route stopped with DRT-1231 (runs/tile-signoff.rst).
Its first full `signoff run` (sign-off configuration of commit ca7c2b3 less
the structure allowance, figures in runs/signoff.csv) gave::

  SIGNOFF FAIL ume_sched (not signed off): 23 passed; failed: structure, routing,
  slack, electrical

LVS, DRC, equivalence, crossings, clocks, power, IR, bench, coverage, mutants
and gatesim pass. All 48 gate-level runs of the final netlist printed a read
latency of 10 on every bank.

=============  ===========================================================
check          miss
=============  ===========================================================
slack          setup -23.5 ps at SS on 5 endpoints (arrive_rank[32] to
               g_bank[3].u_engine.next_key[4]); hold -2.4 ps at FF on 3
               (edge_record[0] to arrive_rise[0])
electrical     15 pins over the 320 ps slew limit at SS (worst 332 ps), 1 to
               2 pins over 23.04 fF, scan_out[1] to [3] without port buffers
structure      11 unread bits of tbl_wdata (23 to 17 and 31 to 28)
routing        a pending row that no longer matched a miss
=============  ===========================================================

The slack and electrical misses are what the ECO stage repairs, and its
ECO on the routed database (108 nets to route again) stopped on an untouched
scan enable pin. The unread bits are the reserved bits of the base words,
which the interface manual defines as written and read as 0, and they are now
listed under [[allow]] with that reason. The stale row was removed.
