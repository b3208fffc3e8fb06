Hold margin at global route
===========================

The tile and the scheduler repair hold in their route stage on global route
parasitics, with a margin of 5 ps, and again in the ECO stage on extracted
parasitics. The top repairs no hold after its tree stage. To size the first
margin, scripts/hold_degradation.tcl compares each endpoint's slack on the
global route estimate with its slack on the extracted parasitics of the
routed database, one level and corner per run (LEVEL, CORNER and THREADS as
in the flow). These are the second pass's databases.

Method
------

The route stage only routes, and the script checks that first: route.odb
must hold exactly the netlist of grt.odb, every instance with its master and
the net on each of its pins, and every port. route.spef is then timed on that
netlist, read with read_spef -corner at both corners after the nets are
renamed as in the extraction session, and the run stops if a driver with
loads has no parasitics. grt.odb keeps the stage's own global route, and
estimate_parasitics -global_routing on it must give the stage's own figures
in grt.metrics, which it did at every level and corner. That estimate is the
stage route below. A new global route with the stage's settings (pin access,
signal layers from M2 and clock layers from M4 up to the level's top layer,
the same layer adjustments, 100 congestion iterations) gives a second
estimate, the new route.

The change is the extracted slack minus the estimated slack, so it is
negative where extraction is worse. It is taken over the endpoints under
50 ps of hold slack on the estimate, and over the 1,000 endpoints with the
least setup slack on the estimate. Percentiles are by rank (1% of the
endpoints lie below p1). The extracted worst slacks equal the ECO stage's own
figures before its repairs at every level (tile -45.7 ps hold at FF, top
-250.5 ps at SS, scheduler -23.5 ps setup at SS). The run of the tile at FF
ended::

  DEGRADATION ume_tile_FF netlist: route.odb holds the netlist of grt.odb (26113 instances, 617 ports)
  DEGRADATION ume_tile_FF spef: 26 drivers without parasitics, all ties or without loads
  DEGRADATION ume_tile_FF stored hold count 8441 mean -0.2 p5 -7.1 p1 -16.6 worst -26.2
  DEGRADATION ume_tile_FF stored setup count 1000 mean -3.3 p5 -26.4 p1 -39.0 worst -48.6
  DEGRADATION DONE ume_tile_FF, see .../ume_tile_FF.txt

Results
-------

Change from the stage route to extraction, in ps:

=========  ======  =====  =========  =====  ======  ======  ======
level      corner  check  endpoints  mean   p5      p1      worst
=========  ======  =====  =========  =====  ======  ======  ======
ume_tile   FF      hold   8,441      -0.2   -7.1    -16.6   -26.2
ume_tile   SS      hold   5,866      +0.4   -5.0    -9.8    -28.1
ume_sched  FF      hold   9,404      -0.3   -1.8    -3.4    -10.2
ume_sched  SS      hold   5,065      -0.5   -2.3    -3.3    -9.2
ume_top    FF      hold   7,493      +11.8  -1.5    -5.6    -31.1
ume_top    SS      hold   7,194      +16.3  -2.3    -4.2    -42.7
ume_tile   FF      setup  1,000      -3.3   -26.4   -39.0   -48.6
ume_tile   SS      setup  1,000      +0.3   -26.8   -59.7   -72.4
ume_sched  FF      setup  1,000      -1.9   -15.0   -16.9   -20.0
ume_sched  SS      setup  1,000      -1.1   -26.1   -47.2   -61.3
ume_top    FF      setup  1,000      +27.4  +7.0    -43.3   -44.1
ume_top    SS      setup  1,000      +26.1  +7.3    -11.5   -58.2
=========  ======  =====  =========  =====  ======  ======  ======

In the partitions the estimate has no bias (the mean change is within 0.5 ps
of zero), so the spread is what a margin must cover. In the tile at FF, 1% of
the near-critical endpoints lose 16.6 ps or more, and 165 endpoints that met
hold on the estimate miss it on extraction, by up to 17.2 ps. The largest
losses are on scan inputs, the SRAMs' address pins and the pipeline's s5 and
alignment registers. In the scheduler the 1st percentile is -3.4 ps. At the
top the extraction is on average 12 to 16 ps better than the estimate, and
its worst hold at FF goes from -276.0 to -201.6 ps. Its 1st percentile is
-5.6 ps.

Margin
------

The 1st percentile is the lowest of the percentiles measured that still
covers the loss on all but a hundredth of the near-critical endpoints. The
worst losses lie on a few endpoints, which the ECO stage repairs on extracted
parasitics anyway. Taken at the worse corner, this gives a hold margin at
global route of 17 ps for the tile (FF), 4 ps for the scheduler and 6 ps for
the top, should it repair hold there. The SDC's 10 ps hold uncertainty is
inside both slacks, so the change measured here is the estimate's own error,
and the margin comes on top of the uncertainty. The tile's present 5 ps is
12 ps short and the scheduler's is enough. How many more hold cells a 17 ps
margin would add to the tile was not measured.

The new route
-------------

A new global route is not the route that detailed routing followed, and in
the tile it departs from extraction far more than the stage route does:

=========  ======  =====  =========  =====  ======  ======  ======
level      corner  check  endpoints  mean   p5      p1      worst
=========  ======  =====  =========  =====  ======  ======  ======
ume_tile   FF      hold   8,047      +4.0   -14.1   -43.9   -72.1
ume_tile   SS      hold   5,684      +6.0   -4.6    -24.1   -87.2
ume_sched  FF      hold   9,399      -0.2   -1.8    -3.7    -12.1
ume_sched  SS      hold   5,078      -0.5   -2.3    -3.4    -9.3
ume_top    FF      hold   7,493      +11.9  -1.5    -5.6    -31.1
ume_top    SS      hold   7,194      +16.5  -2.3    -4.2    -42.7
ume_tile   FF      setup  1,000      +12.5  -109.6  -115.4  -130.9
ume_tile   SS      setup  1,000      +25.0  -93.4   -121.9  -132.9
ume_sched  FF      setup  1,000      -4.7   -18.5   -20.7   -21.5
ume_sched  SS      setup  1,000      +0.3   -20.4   -37.4   -40.1
ume_top    FF      setup  1,000      +27.7  +7.4    -43.3   -44.1
ume_top    SS      setup  1,000      +26.2  +7.7    -11.1   -59.0
=========  ======  =====  =========  =====  ======  ======  ======

On the new route the tile's worst hold at FF is -90.7 ps, against -43.5 ps on
the stage route and -45.7 ps extracted. One traced case is
u_intake.intake_data[205], clocked 144 ps later at SS on the new route (late
arrival 663.7 against 519.9 ps), mostly because the new route gives the leaf
net after clkbuf_leaf_25_clk 77 ps of wire delay against 3 ps on the stage
route. The tile's delay chains were sized on global route parasitics in the
tree stage, so a route that takes a clock net another way moves every
register behind it. In the scheduler and the top the two estimates agree
within 0.3 ps at p5 and p1 for hold and within 10 ps for setup. The margin is
therefore taken from the stage route.

Runs
----

=========  =======  ==========  ===========
level      threads  time        peak memory
=========  =======  ==========  ===========
ume_tile   2        11.7 min    1.3 GB
ume_sched  2        16.2 min    2.6 GB
ume_top    2        6.5 min     1.4 GB
=========  =======  ==========  ===========

The two corners of a level ran side by side. Pin access for the new route
took 5.7 of the tile's 11.7 minutes, 12.8 of the scheduler's 16.2 and 4.7 of
the top's 6.5. A repeat of the tile at FF on 4 threads gave the same figures
for every endpoint in 7.5 minutes. The first run of the scheduler stopped at
its annotation check::

  DEGRADATION FAIL ume_sched_FF: 11 drivers with loads have no parasitics in build/ume_sched/route.spef (first {tbl_wdata[17]} {tbl_wdata[18]} {tbl_wdata[19]})

The test counted every port without parasitics as loaded, but these are the
scheduler's unread tbl_wdata inputs. It now counts the loads on a port's net
as on any other driver, and the runs were repeated. Only the functional mode
was compared, TT was not run, and setup was compared on the 1,000 worst
endpoints alone.
