Top clock tree trial
====================

The top was placed, stitched and given a clock tree against views of the
partitions written from their clock tree stage (placement parasitics, trees
built), because the routed partitions were not ready. The figures below are
therefore estimates, and none of these databases is the flow's own: the views
were written by hand with the abstract script pointed at cts.odb.

The tree builder took the partitions' clock pins as macro sinks and balanced
their insertion delay, which the views give as clock tree path arcs (217 to
372 ps at SS for the tile), with chains of up to 14 delay buffers on the
register side. Hold at the lane inputs, whose minimum delay is 0 against the
register nearest the mean arrival, then failed at almost every spine
register, and repair stopped at its buffer limit::

  0 |  0 |  0 | 0 | +0.0% | -126.616 | -241454.672 | u_spine0.u_operand_buffer.tail_data[259]$_DFF_P_/D
  final | 0 | 6982 | 0 | +0.6% | -65.198 | -50179.238 | fab_in2_ready$_SDFF_PN0_/D
  [ERROR RSZ-0060] Max buffer count reached.

The spine's gated groups came out up to about 100 ps apart at FF (the
reference register at 521 ps, a tail register of spine 0 at 616 ps), so the
registers later than the reference needed up to 100 ps of hold delay each.
The group balancing of the tile was added for the top too. Its three passes
put 71 delay buffers in front of the gates (about 25 ps each at SS), after
which the session ended without a message and wrote no database, so its
effect on hold was not measured.

The same trial showed a setup miss of 480 ps on the first flop of the
ctl_clk chain, whose scan_in[23] port was timed on clk. Bit 23 now has its
input and output delays on ctl_clk in both modes. The early signoff run on
the stitched top passed with the new constraints (lock, placement,
constrained, exceptions and sdc).

=======================================  ========  =======  ============
top trial                                setup ps  hold ps  hold buffers
=======================================  ========  =======  ============
clock tree, first                        -480      -65      6,982 (limit)
gated groups balanced (no database)
=======================================  ========  =======  ============
