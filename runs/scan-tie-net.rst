Scan output on a tie net
========================

The first scan shift simulation of the stitched partitions passed chains 1 to
3 of the tile and of the scheduler and failed chain 0 of both::

  the pattern never comes out

Before stitching, scan_out[0] is driven by the tie cell that also holds the
SRAM write-data pins low, so the tie net carries the port's name. The stitch
moved the port onto the chain's last QN but left the old net, which still had
loads, under the name scan_out[0], and the netlist written from the database
joined the port to the tie cell again.

The stitch now renames such a net (scan_tie_<bit>). On the tile's stitched
database the simulation then passed every chain::

  ume_tile: SCAN PASS 4 chains, 1349 cycles

The scheduler's stitched database was not rebuilt with the fix in this round,
so its chain 0 is unchecked.
