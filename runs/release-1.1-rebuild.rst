Release 1.1 rebuilt from a clean checkout
=========================================

Release 1.1 was built again as a new user would build it: a clone of the tag
release-1.1 (commit 66809af) beside the specification's locked limits, an
empty build folder, and one `make signoff SIGNOFF_ARGS=--record` from 02:18
to 06:07 (13,707 s) without a restart, followed by `make handoff` and `make
check-handoff` in the same clone. The run gives the figures of release 1.1
exactly, and its listing of netlists, layouts, parasitics and views is kept in
runs/release-1.1-digest.txt, so that a later build can be compared with it file
by file.

Verdicts
--------

As the run printed them::

  SIGNOFF PASS ume_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SCAN PASS
  XPROP PASS 1520 samples of 11 control outputs
  THROUGHPUT PASS: every full-bank step after the first four took 64 cycles, 64.00 a step with lane tail 0
  FLAT PASS func_SS
  FLAT PASS func_FF
  BUS PLAN DONE
  BUDGETS DONE 10 classes, build/checks/budgets/budgets.tsv

The lock check passed at the top. `make signoff` exited 0, and make
check-handoff passed 123 checks with none failed, the manifests naming commit
66809af.

=========================  ============  ============  ============
figure                     ume_tile      ume_sched     ume_top
=========================  ============  ============  ============
setup at SS, sign-off      +6.5 ps       +5.0 ps       +17.7 ps
hold at FF, sign-off       +9.7 ps       +1.0 ps       +14.4 ps
port registers from mean   27.2 ps       37.1 ps       46.9 ps
power                      75.1 mW       6.5 mW        315.9 mW
cells, final               25,469        52,369        16,697
=========================  ============  ============  ============

These are the README's figures of release 1.1. Flat timing gave whole setup
+7 ps at SS and hold +3 ps at FF, with the closest boundary class top to sched
at +5 ps of hold at FF, as in doc/integration.rst.

Stage times
-----------

Seconds from each level's runtime.txt. The tile and the scheduler ran side by
side in 4 and 11 threads (ECO 3 and 12), the top in 8:

=========  =====  =====  =====  =====  =========================================  =====
level      synth  place  cts    grt    route, then ECO rounds                     final
=========  =====  =====  =====  =====  =========================================  =====
ume_tile   22     36     211    894    1,006, then 2,312 and 385 + 1,438          26
ume_sched  104    208    68     250    3,422, then 3,536 and 40                   61
ume_top    2      68     101    116    748, then 865 + 835 + 1,092 and 14         25
=========  =====  =====  =====  =====  =========================================  =====

The router stopped on DRT-1231 three times, at the registers named in the
build of release 1.1, and flow/eco_round.sh ran each round again with the wires
around the named register cleared. Each retry passed or led to the next:

* ume_tile, second ECO round: u_intake.g_side[1].data_q[198], SE pin; passed
  on its retry.
* ume_top, first ECO round: lane_in_data[450], SI pin, then
  u_spine0.u_operand_buffer.tail_data[133], SE pin; passed on the third try.

The tile's views were written at 04:05 and the scheduler's at 04:29. The top's
GDS was written at 05:34, and its sign-off run and the own checks took the
last 33 minutes. make handoff, started at 05:43 beside the own checks, wrote
its last manifest at 05:52.

Listing of the build
--------------------

`scripts/build_digest.py BUILD` lists, for every level, the synthesized
netlist, the final DEF, netlist, SPEF and GDS, the partitions' LEF and Liberty
views, and the eleven hand-off views, each with its size, MD5 and a content
MD5. The content MD5 leaves out the SPEF's date line and zeroes the dates in
the GDS library and cell records, which carry the time of the run. The GDS of
the tile written a second time from the same DEF had another MD5 and the same
content MD5 (a4034caadd85a3e87d801a0d9d5d7772). `build_digest.py --compare OLD
NEW` reports each file as identical, same in content, or different, and exits
1 on any difference or missing file. It did so on a copy of the listing with
the tile's DEF checksum changed, and reported SAME-CONTENT and exit 0 on a
copy with only the SPEF's file checksum changed.

The synthesized netlists in the listing are those that the current RTL also
gives (runs/mutants.rst, Equivalent tile mutants).

Not run
-------

`signoff run --release` was not run on this build, and no figure in the
README or the release note was taken from it.
