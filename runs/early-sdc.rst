Early constraint checks
=======================

Each level's SDC was checked with signoff's early run on its placed database,
in both modes, with configurations that differ from those in signoff/ only in
the SDC paths (one file per mode) and in the port entries below.

The first run on the tile failed on the partition ports, which the locked
limits do not cover::

  FAIL  sdc          12 of 20 items passed, 34 s
        fail input_delay/func: cfg_clear, cfg_lane_enable, cfg_parity and 328 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
        fail driver/func: cfg_clear, cfg_lane_enable, cfg_parity and 329 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

The top failed the same way on its scan ports, on the drivers of its clock and
reset ports, and on every port in shift mode, where the locked budgets do not
apply. With these entries in the configurations every level passes.

=========  =====  ==========  ===========  ==================  =======
level      mode   ports       input ns     output ns           driver
=========  =====  ==========  ===========  ==================  =======
ume_tile   func   all         [0, 0.400]   [0, 0.891]          BUFx2_ASAP7_75t_L
ume_tile   shift  all         [0, 4.0]     [0, 4.0]            BUFx2_ASAP7_75t_L
ume_sched  func   all         [0, 0.400]   [0, 0.891]          BUFx2_ASAP7_75t_L
ume_sched  shift  all         [0, 4.0]     [0, 4.0]            BUFx2_ASAP7_75t_L
ume_top    func   scan_*      [0, 0.470]   [0, 0.470]          BUFx2_ASAP7_75t_R
ume_top    func   all others                                   BUFx2_ASAP7_75t_R
ume_top    shift  all         [0, 4.0]     [0, 4.0]            BUFx2_ASAP7_75t_R
=========  =====  ==========  ===========  ==================  =======

Every entry has a load of 5 fF.

=========  ====  ===========  ===========  ========  =========
level      lock  exceptions   constrained  sdc       placement
=========  ====  ===========  ===========  ========  =========
ume_tile   PASS  3 of 3       19 of 19     20 of 20  2 of 2
ume_sched  PASS  3 of 3       19 of 19     20 of 20  2 of 2
ume_top    PASS  3 of 3       19 of 19     21 of 21  2 of 2
=========  ====  ===========  ===========  ========  =========

An early run times nothing and leaves the scan chains unjudged, because they
are not stitched yet. The top was checked against abstracts written from the
placed partitions at all three corners.
