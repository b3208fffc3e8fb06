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
