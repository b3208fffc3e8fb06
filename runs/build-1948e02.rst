Build of commit 1948e02
=======================

Commit 1948e02 is release 1.1 with the control port's request fields taken
at the edge that takes reg_req (runs/control-reset-fields.rst). Only
ume_top's RTL changed, so the partitions' inputs are those of release 1.1 and
the top was laid out again from synthesis.

The build ran in a clean clone beside the specification's locked limits, with
an empty build folder. The partitions were built first, from 16:15, with
`make -j 2 gds-ume_tile gds-ume_sched abstract-ume_tile abstract-ume_sched`
at commit 29e52e6, whose partition inputs are byte for byte those of commit
1948e02. When they had finished (11,930 s), the clone was moved to commit
1948e02 and `make signoff SIGNOFF_ARGS=--record` ran from 19:34 without a
restart. It found every partition stage up to date, ran the partitions'
sign-off beside the top's build, built the top from synthesis and then ran
the top's sign-off and the own checks.

Verdicts
--------

As the run printed them::

  SIGNOFF PASS ume_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ume_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL ume_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
        fail port_skew/func/SS/clk: 0.077587 ns (at most 0.0588), edge_ready$_SDFF_PN0_/CLK at 0.7101, mean 0.6325; 1 of 3509 port registers over

The top's one failure, its cause and what was not tried are in
runs/control-reset-fields.rst, Layout.

=========================  ============  ============  ============================
figure                     ume_tile      ume_sched     ume_top
=========================  ============  ============  ============================
setup at SS, sign-off      +6.5 ps       +5.0 ps       +24.8 ps (release 1.1 +17.7)
hold at FF, sign-off       +9.7 ps       +1.0 ps       +14.0 ps (release 1.1 +14.4)
port registers from mean   27.2 ps       37.1 ps       77.6 ps (release 1.1 46.9)
power                      75.1 mW       6.5 mW        315.9 mW (release 1.1 315.9)
cells, final               25,469        52,369        16,594 (release 1.1 16,697)
read latency, banks 0-3    9, 9, 9, 9    9, 9, 9, 9    9, 9, 9, 9
=========================  ============  ============  ============================

The top's bench (16 items, with the 126 control reset cases of
test=reset_control), gate-level runs (24 of 24), mutants, coverage, DRC, LVS,
IR drop and slack checks passed. `make handoff` and `make check-handoff` were
run on this build and passed 123 checks, and `signoff run --release` gave::

  SIGNOFF PASS ume_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ume_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was started beside the own checks and had not ended
when this record was written, and the top cannot pass it while the clocks
check fails.

Own checks
----------

The own checks of `make signoff` all passed: floorplan, utilization and Vt at
every level (the top: 5 macros, 3,685 scan flops, 0 checks failed, SLVT 0 of
16,594 cells), and::

  SCAN PASS
  XPROP PASS 1520 samples of 11 control outputs
  THROUGHPUT PASS: every full-bank step after the first four took 64 cycles, 64.00 a step with lane tail 0
  FLAT func_SS whole setup 0.006 hold 0.018
  FLAT PASS func_SS
  FLAT func_FF whole setup 0.246 hold 0.003
  FLAT PASS func_FF
  FLAT PASS shift_SS
  FLAT PASS shift_FF
  BUS PLAN DONE
  BUDGETS DONE 10 classes, build/checks/budgets/budgets.tsv

The closest boundary classes in flat timing are tile 1 to spine (hold +13 ps
at FF) and top to sched (+28 ps at FF). `make signoff` ended after 8,296 s with
exit 2, from the top's sign-off failure alone.

Partitions
----------

The partitions are byte-identical to those of release 1.1 as listed in
runs/release-1.1-digest.txt: synthesized netlists, final DEF and netlists,
LEF and the Liberty views at SS, TT and FF of both (MD5 compared, for example
tile final DEF b3f82eb85ec1d20b27bcf9830c450f20, scheduler final DEF
6f4edd76d97db5afd3b9ff6549c7659a). Their sign-off figures are therefore
those of release 1.1.

Stage times
-----------

Seconds from each level's runtime.txt. The tile and the scheduler ran side by
side in 4 and 11 threads (ECO 3 and 12) and the top in 8. The machine was
shared with testbench, mutant and CI runs during the partitions' build, which
made their stages about 1.5 times as long as in the rebuild of release 1.1.

=========  =====  =====  =====  =====  =========================================  =====
level      synth  place  cts    grt    route, then ECO rounds                     final
=========  =====  =====  =====  =====  =========================================  =====
ume_tile   22     43     229    1,906  1,770, then 3,583 and 703 + 2,246          44
ume_sched  118    160    99     420    5,501, then 5,307 and 59                   88
ume_top    5      87     164    142    983, then 1,121 + 1,251 + 1,351 and 20     34
=========  =====  =====  =====  =====  =========================================  =====

The router stopped on DRT-1231 in the tile's second ECO round at
u_intake.g_side[1].data_q[198], as in every build of release 1.1, and in the
top's first round at lane_in_data[1116] and then at lane_in_data[720].
flow/eco_round.sh ran each round again with the wires around the named
registers cleared, and the third try of the top's round passed.

The top's layout (runs/build-1948e02-ume_top.png, drawn by
scripts/layout_picture.py from the final database) has release 1.1's
floorplan. doc/pictures keeps the pictures of release 1.1.

