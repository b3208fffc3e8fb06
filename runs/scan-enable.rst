Scan enable buffering
=====================

The first placements on the current RTL left scan_en unbuffered at every
level. The net drives the SE pin of every scan flop and clock gate (4,355 in a
tile, 8,465 flops and 547 clock gates in u_sched), and the slew report showed
it at every pin::

  u_intake.intake_data[70]$_DFF_P_/SE   320.00 89156.17 -88836.17 (VIOLATED)
  g_bank[2].u_engine.slot_clock[92]$_DFF_P_/SE  320.00 47142.28 -46822.28 (VIOLATED)
  lane_in_data[160]$_DFF_P_/SE          320.00 150558.89 -150238.89 (VIOLATED)

The functional SDC holds scan_en at 0. buffer_ports skips an input under case
analysis, and repair_design leaves a net with a constant value alone. A
buffer put on the port by insert_buffer did not help, because the net behind
it is still constant, and the tile still read 89 ns.

The flow now clears the case analysis on scan_en for buffer_ports and
repair_design only. Left free through the timing report as well, the enable
tree became the worst path of u_sched, because repair_design builds it as a
chain of about 40 buffers and the report timed it at the functional period::

  -970.2     45   1512.6    146.1     9%  scan_en -> g_bank[0].u_engine.record_rank[121]$_DFF_P_

That path exists only in shift mode, at 10 ns, so the case analysis is set
again before detailed placement and the reports.

=====  ===========================  ==============  ========  =======
level  scan_en in the flow          slew violators  setup ns  hold ns
=====  ===========================  ==============  ========  =======
tile   held throughout              every SE pin    0.075     -0.010
tile   free throughout              0               0.045     0.008
tile   free for repair only         0               0.108     0.008
sched  held throughout              every SE pin    -0.001    0.022
sched  free throughout              0               -0.970    0.025
sched  free for repair only         0               -0.057    0.024
=====  ===========================  ==============  ========  =======

The RTL of both partitions was still changing between these runs (the run
table gives the cells of each), so the rows compare the flows only roughly.
Hold is read with ideal clocks.

The chain structure that repair_design gives to scan_en and rst_n is not
changed. In shift mode it costs about 1.5 ns of the 10 ns period, which
was not timed here, and rst_n is discussed in the scheduler record.
