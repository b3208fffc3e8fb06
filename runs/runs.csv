run,level,stage reached,synth cells,placed cells,taps,cell area um2,core um,utilization %,setup slack ns,TNS ns,hold ns,overflow,DRC,place time s,threads,record
1,ume_tile,place,14078,18231,in cells,2570.1,241.3 x 70.2,56.6,0.075,0.000,-0.010,not run,not run,,4,scan-enable.rst
1,ume_sched,place,55522,56597,in cells,7819.0,100.1 x 145.3,56.2,-0.001,-0.001,0.022,not run,not run,,8,scan-enable.rst
1,ume_top,scan (STA-0171),8965,,,,,,,,,not run,not run,,8,top-first.rst
2,ume_top,place (check_setup),8965,,,,361.0 x 304.3,,,,,not run,not run,,8,top-first.rst
3,ume_top,place,8965,17086,in cells,2059.0,361.0 x 304.3,77.9,0.126,0.000,0.009,not run,not run,,8,top-first.rst
4,ume_tile,place,13436,14047,4215,2566.2,239.7 x 70.2,57.0,0.045,0.000,0.008,not run,not run,60.9,4,scan-enable.rst
4,ume_sched,place,55360,55042,1888,7951.2,99.8 x 145.3,57.3,-0.970,-2863.915,0.025,not run,not run,246.9,4,scan-enable.rst
5,ume_tile,place,13436,14024,4215,2591.2,239.7 x 70.2,57.1,0.108,0.000,0.008,not run,not run,61.7,4,scan-enable.rst
5,ume_sched,place,54395,52724,1888,7752.2,99.4 x 145.3,56.1,-0.057,-1.117,0.024,not run,not run,248.7,4,sched-reset.rst
5,ume_top,place,8960,11313,5843,2090.9,360.3 x 304.3,77.9,0.075,0.000,0.009,not run,not run,88.1,8,
6,ume_sched,place (buffer gain 4),54395,65871,1888,9741.4,99.4 x 145.3,69.9,-0.553,-45.791,0.016,not run,not run,,8,sched-reset.rst
7,ume_sched,place,55007,53345,2078,7806.4,100.1 x 145.3,56.1,0.019,0.000,0.021,not run,not run,227.4,8,
7,ume_top,place,8960,11318,5843,2091.9,360.9 x 304.3,77.9,0.241,0.000,0.009,not run,not run,76.6,8,
8,ume_tile,place,13551,14274,4215,2609.1,240.1 x 70.2,57.1,0.041,0.000,0.009,not run,not run,48.0,8,
8,ume_sched,place,51821,50190,1888,7254.1,93.4 x 145.3,56.0,0.033,0.000,0.021,not run,not run,196.3,8,
8,ume_top,place,8960,11317,5567,2082.6,354.7 x 304.3,78.5,0.133,0.000,0.011,not run,not run,83.0,8,early-sdc.rst
9,ume_tile,cts (SRAM clocks on the port net; stopped),13551,,4215,,240.1 x 70.2,,-1.041,,,not run,not run,,4,clock-tree.rst
10,ume_tile,cts (RSZ-0060; SRAM clocks on a leaf net),13551,,4215,,240.1 x 70.2,,,,-0.186,not run,not run,,4,clock-tree.rst
11,ume_tile,cts (RSZ-0060; hold margin 20),13551,,4215,,240.1 x 70.2,,,,-0.081,not run,not run,,4,clock-tree.rst
11,ume_sched,cts (hold margin 20; stopped),51821,,1888,,93.4 x 145.3,,,,-0.042,not run,not run,,4,clock-tree.rst
12,ume_tile,cts,13551,17823,4215,2841.4,240.1 x 70.2,58.5,-0.054,-0.080,0.005,not run,not run,,4,clock-tree.rst
12,ume_sched,cts,51821,52271,1888,7617.2,93.4 x 145.3,58.7,0.012,0.000,0.005,not run,not run,,4,clock-tree.rst
13,ume_tile,cts,13551,17832,4215,2842.0,240.1 x 70.2,58.5,0.030,0.000,0.005,not run,not run,,4,clock-tree.rst
13,ume_sched,cts,51821,52270,1888,7616.9,93.4 x 145.3,58.7,0.016,0.000,0.005,not run,not run,,4,clock-tree.rst
14,ume_tile,grt (derating 0.25; stopped at 42 extra iterations),13551,17832,4215,2842.0,240.1 x 70.2,58.5,,,,1650 (probe),not run,,4,routing.rst
15,ume_tile,grt (DPL-0036),13551,,4215,,240.1 x 70.2,,0.009,0.000,-0.122,0,not run,,4,routing.rst
15,ume_sched,grt,51821,52558,1888,7639.1,93.4 x 145.3,58.9,0.011,0.000,0.005,0,not run,,4,routing.rst
16,ume_tile,cts (groups balanced at SS),13551,17458,4215,2816.8,240.1 x 70.2,58.4,0.023,0.000,0.005,not run,not run,,4,clock-tree.rst
17,ume_tile,cts (and free leaves),13551,17476,4215,2818.5,240.1 x 70.2,58.4,0.030,0.000,0.005,not run,not run,,4,clock-tree.rst
18,ume_tile,cts (balanced at FF),13551,17584,4215,2827.5,240.1 x 70.2,58.4,0.023,0.000,0.004,not run,not run,,4,clock-tree.rst
19,ume_tile,grt (incremental routing after legalisation stalled; stopped),13551,,4215,,240.1 x 70.2,,0.021,0.000,-0.062,not run,not run,,4,routing.rst
20,ume_tile,route (DRT-0255),13551,17638,4215,2836.3,240.1 x 70.2,58.5,0.021,0.000,-0.091,0,21 unroutable nets,,4,routing.rst
21,ume_top,cts (RSZ-0060; views from the partitions' clock tree stage),8960,,,,,,-0.480,,-0.065,not run,not run,,4,top-clock-tree.rst
22,ume_tile,cts (east margin 7.9),13551,18024,4215,2859.1,240.1 x 70.2,58.6,0.026,0.000,0.003,not run,not run,,4,routing.rst
23,ume_tile,route (DRT-0255; east margin 7.9),13551,18076,4215,2867.9,240.1 x 70.2,58.7,0.019,0.000,-0.090,0,26 unroutable nets,,4,routing.rst
24,ume_tile,place (intake 22 um; macros on tracks),13551,14336,4215,2614.5,240.1 x 70.2,57.2,-0.038,-0.038,0.009,not run,not run,,4,pin-access.rst
25,ume_tile,place (east port registers in a 4 um region),13551,14519,4215,2624.0,240.1 x 70.2,57.2,0.095,0.000,0.009,not run,not run,,4,pin-access.rst
25,ume_tile,cts,13551,17978,4215,2851.7,240.1 x 70.2,58.6,0.008,0.000,0.003,not run,not run,,4,pin-access.rst
25,ume_tile,grt (no hold repair),13551,18059,4215,2867.4,240.1 x 70.2,58.7,0.015,0.000,-0.121,0,not run,,4,pin-access.rst
25,ume_tile,route (49 min; extracted),13551,18059,4215,2867.4,240.1 x 70.2,58.7,0.020,0.000,-0.114,0,0,,4,tile-signoff.rst
26,ume_sched,place (M2 and M3 derated; pins by bank),51821,50207,1888,7252.2,93.4 x 145.3,56.0,0.036,0.000,0.022,not run,not run,,8,pin-access.rst
26,ume_sched,cts,51821,52132,1888,7605.7,93.4 x 145.3,58.6,0.011,0.000,0.005,not run,not run,,8,pin-access.rst
26,ume_sched,grt,51821,52476,1888,7636.7,93.4 x 145.3,58.9,-0.004,-0.004,0.004,0,not run,,8,pin-access.rst
26,ume_sched,route (145 min; 22437 violations after the first pass),51821,52476,1888,7636.7,93.4 x 145.3,58.9,,,,0,0,,8,pin-access.rst
27,ume_top,place (routed partitions' views),8969,11338,5570,2086.9,354.7 x 304.3,78.5,0.323,0.000,0.011,not run,not run,,8,top-route.rst
27,ume_top,cts (hold repair at its limit; 7106 buffers),8969,19291,5570,2591.4,354.7 x 304.3,78.9,-0.013,-0.013,-0.106,not run,not run,,8,top-route.rst
27,ume_top,grt (no hold repair),8969,19310,5570,2597.4,354.7 x 304.3,78.9,-0.260,-0.612,-0.201,0,not run,,8,top-route.rst
27,ume_top,route (21 min; extracted),8969,19310,5570,2597.4,354.7 x 304.3,78.9,-0.110,-0.110,-0.133,0,0,,8,top-route.rst
28,ume_tile,cts (gate copies; balanced again on global route),13551,16402,4215,2796.3,240.1 x 70.2,58.3,-0.015,-0.037,-0.099,not run,not run,,4,clock-groups.rst
28,ume_tile,grt (hold repair),13551,21885,4215,3207.9,240.1 x 70.2,60.7,0.016,0.000,-0.044,0,not run,,4,clock-groups.rst
28,ume_tile,route (92 min; extracted),13551,21885,4215,3207.9,240.1 x 70.2,60.7,-0.013,-0.038,-0.046,0,0,,4,clock-groups.rst
28,ume_tile,eco (DRT-1231 in the third pass; stage run again without repairs),13551,21885,4215,3207.9,240.1 x 70.2,60.7,-0.013,-0.038,-0.046,0,0,,4,eco-route.rst
28,ume_sched,route (as run 26; extracted),51821,52476,1888,7636.7,93.4 x 145.3,58.9,-0.024,,0.002,0,0,,8,eco-route.rst
28,ume_sched,eco (stopped in round 2; layout of run 26 kept),51821,,1888,,93.4 x 145.3,,,,,,,,8,eco-route.rst
29,ume_tile,eco (clock groups balanced on extraction; full route 74 min),13551,24485,4215,3405.3,240.1 x 70.2,61.9,-0.063,-0.106,-0.016,0,0,,6,eco-route.rst
29,ume_sched,eco (full route 168 min),51821,52491,1888,7638.7,93.4 x 145.3,58.9,-0.000,-0.000,-0.003,0,0,,8,eco-route.rst
29,ume_top,cts (balance to 778 ps; hold repair at its limit; 7152 buffers),8969,19454,,2617.0,354.7 x 304.3,79.0,-0.038,-0.059,-0.240,not run,not run,,8,top-second.rst
29,ume_top,grt (no hold repair),8969,19460,,2619.4,354.7 x 304.3,79.0,-0.007,-0.008,-0.341,0,not run,,8,top-second.rst
29,ume_top,route (21 min; extracted),8969,19460,,2619.4,354.7 x 304.3,79.0,0.078,0.000,-0.251,0,0,,8,top-second.rst
29,ume_top,eco (stopped at 39900 violations in the router's second pass; run again without repairs),8969,,,,354.7 x 304.3,,,,,,,,8,top-second.rst
29,ume_top,final (route stage's layout; signoff run),8969,19460,,2619.4,354.7 x 304.3,79.0,0.011,,-0.227,0,0,,8,top-second.rst
30,ume_tile,cts (gate copies drive their registers; entry split; balanced on global route),13551,16081,,2739.0,240.1 x 70.2,57.9,0.002,0.000,-0.101,not run,not run,,4,clock-distribution.rst
30,ume_tile,grt (hold margin 5 ps),13551,19923,,3028.9,240.1 x 70.2,59.6,-0.014,-0.016,-0.016,0,not run,,4,clock-distribution.rst
30,ume_tile,route (36 min; extracted),13551,19923,,3028.9,240.1 x 70.2,59.6,-0.041,-0.054,-0.023,0,0,,4,clock-distribution.rst
30,ume_tile,eco (2077 cells; full route 25 min; final extraction),13551,21998,,3204.8,240.1 x 70.2,60.7,-0.000,-0.000,-0.008,0,0,,6,clock-distribution.rst
31,ume_top,cts (trunk and branches; second pass's partition views; 3634 hold cells),8969,15831,,2473.2,354.7 x 304.3,78.8,0.041,0.000,0.004,not run,not run,,8,clock-distribution.rst
31,ume_top,grt (trial stopped here),8969,15836,,2475.9,354.7 x 304.3,78.8,-0.016,-0.016,-0.012,0,not run,,8,clock-distribution.rst
32,ume_top,cts (trunk and branches; third pass tile views; 3634 hold cells at 15 ps margin),8969,17018,,2581.2,354.7 x 304.3,78.9,0.014,0.000,0.013,not run,not run,,8,clock-distribution.rst
32,ume_top,grt,8969,17023,,2583.6,354.7 x 304.3,78.9,-0.038,-0.038,0.005,0,not run,,8,clock-distribution.rst
32,ume_top,route (18 min; extracted; ECO held back),8969,17023,,2583.6,354.7 x 304.3,78.9,-0.017,-0.108,0.003,0,0,,8,clock-distribution.rst
32,ume_top,eco (374 cells; incremental route 34 min; final extraction),8969,17397,,2623.9,354.7 x 304.3,79.0,0.031,0.000,0.008,0,0,,6,eco-route.rst
33,ume_tile,place (derived budgets; clean clone),13551,14197,4215,2599.3,240.1 x 70.2,57.1,0.195,0.000,0.013,not run,not run,45,4,fourth-pass.rst
33,ume_tile,cts (330 gate copies at a reach of 40 um),13551,15888,,2732.1,240.1 x 70.2,57.9,0.055,0.000,-0.077,not run,not run,,4,fourth-pass.rst
33,ume_tile,grt (hold margin 17 ps; 1109 hold buffers),13551,24704,,3385.5,240.1 x 70.2,61.8,-0.019,-0.019,-0.033,0,not run,,4,fourth-pass.rst
33,ume_tile,route (27 min; extracted),13551,24704,,3385.5,240.1 x 70.2,61.8,-0.049,-0.066,-0.033,0,0,,4,fourth-pass.rst
33,ume_tile,eco (one round; 1429 cells; incremental route; signoff FAIL),13551,26098,,3516.8,240.1 x 70.2,62.5,-0.001,-0.001,-0.000,0,0,,6,fourth-pass.rst
34,ume_sched,place (derived budgets; clean clone),51821,50209,1888,7252.4,93.4 x 145.3,56.0,0.043,0.000,0.022,not run,not run,214,8,fourth-pass.rst
34,ume_sched,cts,51821,52223,1888,7612.3,93.4 x 145.3,58.7,0.016,0.000,0.005,not run,not run,,8,fourth-pass.rst
34,ume_sched,grt,51821,52459,1888,7633.6,93.4 x 145.3,58.8,-0.002,-0.002,0.003,0,not run,,8,fourth-pass.rst
34,ume_sched,route (143 min; extracted),51821,52459,1888,7633.6,93.4 x 145.3,58.8,-0.016,-0.120,-0.001,0,0,,8,fourth-pass.rst
35,ume_tile,eco at 6807c9f (round 2 rebalanced the clock groups; 351 violations; not signed off),13551,,,,240.1 x 70.2,,,,,not read,351,,6,fourth-pass.rst
36,ume_tile,eco at 0cfc5e3 (round 2 without balance; retry in a new session; signoff FAIL on port skew and slew),13551,26134,,3522.0,240.1 x 70.2,62.6,0.006,0.000,0.010,not read,0,,6,fourth-pass.rst
37,ume_tile,eco at 0680cab (own ECO step; signoff FAIL on stale rows; slew open),13551,26138,,3522.4,240.1 x 70.2,62.6,0.037,0.000,0.002,not read,0,,6,fourth-pass.rst
38,ume_sched,eco at 0cfc5e3 (incremental route stopped on DRT-1231 twice; not finished),51821,,,,93.4 x 145.3,,,,,not read,not run,,8,fourth-pass.rst
39,ume_tile,eco at 92b48d5 (own ECO step; slew open on 9 clock gate SE pins at SS),13551,26140,,3523.1,240.1 x 70.2,62.6,0.012,0.000,0.005,not read,0,,6,fourth-pass.rst
40,ume_sched,eco round 1 at afb28d5 (full route from guides; 83 min; round 2 stopped on GRT-0265),51821,52531,,,93.4 x 145.3,,-0.011,,0.004,not read,0,,12,fourth-pass.rst
41,ume_tile,eco at 65a0137 (two rounds; scan enable split by structure; signoff electrical and slack only),13551,,,,240.1 x 70.2,,0.0364,,0.0044,not read,0,,3,fourth-pass.rst
42,ume_sched,eco round 1 at a956a7b (fresh global route and full route; round 2 not finished),51821,,,,93.4 x 145.3,,-0.0253,,-0.0028,0,0,,12,fourth-pass.rst
43,ume_tile,final (build of commit 70f634c; two ECO rounds; signoff PASS),13551,26325,,3540.6,240.1 x 70.2,62.7,0.0364,0.000,0.0044,0,0,,4,repair-vt.rst
44,ume_sched,grt (SLVT in setup repair; margin 25; 157 Vt swaps),51821,52524,,7639.2,93.4 x 145.3,58.9,0.0154,0.000,0.0020,0,not run,,11,repair-vt.rst
44,ume_sched,route (95 min; extracted; hold -1.5 ps at SS on one scan input),51821,52524,,7639.2,93.4 x 145.3,58.9,0.0089,0.000,-0.0015,0,0,,11,repair-vt.rst
44,ume_sched,final (ECO round 1 full route; round 2 kept it; signoff PASS),51821,52597,,7648.8,93.4 x 145.3,59.0,0.0105,0.000,0.0013,0,0,,12,repair-vt.rst
45,ume_top,final (against the partitions of commit 70f634c; ECO 300 cells; signoff FAIL only on a stale pending row),8969,16572,,2539.5,354.7 x 304.3,78.9,0.0511,0.000,0.0119,0,0,,8,repair-vt.rst
46,ume_tile,final (closing make signoff from a clean checkout; two ECO rounds; signoff PASS),13551,26325,,3540.6,240.1 x 70.2,62.7,0.0364,0.000,0.0044,0,0,,4,closing-run.rst
46,ume_sched,final (closing make signoff; ECO round 1 full route; signoff PASS),51821,52597,,7648.8,93.4 x 145.3,59.0,0.0105,0.000,0.0013,0,0,,12,closing-run.rst
46,ume_top,final (closing make signoff; ECO 2 rounds; signoff PASS),8969,16572,,2539.5,354.7 x 304.3,78.9,0.0511,0.000,0.0119,0,0,,8,closing-run.rst
47,ume_tile,cts (staging data register for latency 10; outline frozen; stopped in global route after the floorplan check gave 57.3% at the start),not kept,not kept,,2954.3,240.1 x 70.2,59.2,-0.0042,-0.0207,-0.1050,not run,not run,,4,staging-read-build.rst
48,ume_tile,final (latency 9; two ECO rounds with no DRT-1231 retry; signoff FAIL: one clock gate copy left without a clock by the tree builder),13603,14221,,3443.6,240.1 x 70.2,62.1,0.0079,0.000,0.0097,0,0,,4,staging-read-build.rst
48,ume_sched,final (budgets chosen on the release 1.0 layouts; ECO round 1 full route),51821,50162,,7631.8,93.4 x 145.3,58.8,0.0050,0.000,0.0012,0,0,,12,staging-read-build.rst
49,ume_tile,final (latency 9 with the tree stage fix; make signoff from a clean clone; one DRT-1231 retry in ECO round 2; signoff PASS),13590,14221,,3491.5,240.1 x 70.2,62.4,0.0065,0.000,0.0097,0,0,36,4,latency-9-build.rst
49,ume_sched,final (ECO round 1 full route; signoff PASS),51820,50162,,7631.8,93.4 x 145.3,58.8,0.0050,0.000,0.0010,0,0,125,12,latency-9-build.rst
49,ume_top,final (ECO round 1 with two DRT-1231 retries; signoff FAIL: setup on edge_record[56] and port skew of the edge intake's capture registers; flat func SS -11 ps),8964,11347,,2551.4,354.7 x 304.3,78.9,-0.0012,-0.0012,0.0139,0,0,106,8,latency-9-build.rst
50,ume_top,final (ECO with the top's own step: early clock leaves to their group's aim, hold cells trimmed on setup-short paths; two DRT-1231 retries in round 1; signoff PASS; flat PASS),8964,11347,,2551.4,354.7 x 304.3,78.9,0.0177,0.000,0.0144,0,0,106,8,top-edge-intake.rst
51,ume_top,final (control port fields taken with reg_req; ECO round 1 with two DRT-1231 retries; signoff FAIL: port skew of edge_ready 77.6 ps at SS),8970,11340,,2541.9,354.7 x 304.3,78.9,0.0248,0.000,0.0140,0,0,87,8,build-1948e02.rst
52,ume_top,final (far-register leaves late against their group joined to a near leaf of the group in the top ECO; ECO round 1 with one DRT-1231 retry; signoff PASS; flat PASS),8970,11340,,2541.8,354.7 x 304.3,78.9,0.0213,0.000,0.0142,0,0,87,8,build-18bee14.rst
