Tile sign-off runs
==================

The tile was the first level to reach GDS: detailed routing ended with no
violation after 49 minutes on four threads, and the ECO stage found no setup
miss. The first full `signoff run` on that layout (commit e05af01 for the
flow, figures in runs/signoff.csv) gave::

  SIGNOFF FAIL ume_tile (not signed off): 13 passed; failed: gatesim, equiv, rtl,
  structure, crossings, power, ir, drc, lvs, parasitics, clocks, electrical; open:
  routing, slack

Setup slack was +45.9 ps over both modes and the three corners. Bench,
coverage, mutants, constrained, exceptions, sdc, corners, macros, grid,
placement and size passed.

Causes
------

Names. Seven checks stopped on one line of the final netlist::

  ERROR: Cannot add cell `\clkbuf_macro_1' because a signal with the same name was already created

The clock tree stage names each macro clock buffer, reset tree buffer and
delay buffer after the net it drives. Verilog readers and the SPEF name map
then hold one name for two objects, which also left 129 nets without
parasitics at every corner. The ECO stage now renames every net that shares
its name with an instance (131 in the tile) before extraction and timing.

Patches. The ECO stage extracted parasitics in the session that wrote its
database, and extraction drops the router's patches. Five M2 wires were then
missing from the GDS, and the routing and DRC checks counted thousands of
minimum-area and corner-spacing misses (Min_Area/M2 7,363, V1.M2.EN.2 6,410).
Extraction now runs in a session of its own (flow/extract.tcl) and the ECO
reads its SPEF.

Scan outputs. The stitch joined the last flop of chains 0 to 2 straight to its
scan_out port (port_buffers). The ECO stage puts a buffer at each such port.

Slew. Twenty-two pins exceeded the 320 ps limit at SS, the worst on an SI pin
(u_pipeline.s4_width[0], 408 ps). The ECO stage now runs repair_design.

Clock skew in the intake. Hold missed by 114 ps at FF on 486 endpoints, all in
the intake, for example from intake_data[102] to g_side[3].data_q[102], and 30
of the 782 port registers were more than the 58.8 ps allowed from the mean
arrival::

  fail port_skew/func/FF/clk: 0.086682 ns (at most 0.0588), u_intake.intake_data[71]$_DFF_P_/CLK at 0.3223, mean 0.2356

The tile's abstract gives a clock tree path of 191 to 340 ps at FF. The
intake's gated trees cross the staging stacks, and their routed nets are
about three times the placement estimate (runs/pin-access.rst), so their
leaves spread over about 150 ps. Two repairs on the routed database were
tried and not kept. Balancing the gated groups again on extracted parasitics
put 230 delay buffers in front of the gates, but the group means were within
a few picoseconds of each other already (target 262 ps) and the spread is
inside the groups. Balancing leaf by leaf asked for 4,423 delay buffers, about
a fifth of the tile's cells. Hold repair alone had stopped at its limit of
1,806 buffers at -50 ps. The cause is the placement of the intake's flops
across the stacks, which is the next change to make. A first try held the
intake's 1,604 flops and gates in an exclusive 22 um region along the west
edge. Global placement kept them there, but detailed placement then failed on
1,345 other cells that the placer had left inside the region (lane_out
registers and port and repair buffers, DPL-0036), so the region needs room for
those cells before it can be used.

Second run
----------

With the names and patches mended, the second run (the layout routed by the
flow of commit e05af01 and taken from its routed database to GDS with the net
renaming alone, sign-off configuration of commit ca7c2b3) gave::

  SIGNOFF FAIL ume_tile (not signed off): 23 passed; failed: routing, clocks,
  electrical; open: slack

LVS, DRC, equivalence, parasitics, power, IR, gatesim, bench, coverage and
mutants now pass. Gatesim ran every bench run on the synthesized and on the
final netlist of the tile, four copies inside the top's RTL, from three random
starts and from all ones, and each of the 48 final-netlist runs printed::

  FIGURE read_latency_bank0 10
  FIGURE read_latency_bank1 10
  FIGURE read_latency_bank2 10
  FIGURE read_latency_bank3 10

The routing check failed only on a stale pending row. The remaining misses
are the intake's clock spread (hold and port skew), a clock slew of 122 ps at
TT on one leaf net of 23 loads, and the slew and port buffer repairs of the
ECO stage, which were not applied.

===================  ==========  ==========
item                 first run   second run
===================  ==========  ==========
setup, SS            +45.9 ps    +45.8 ps
hold, FF             -114.3 ps   -114.3 ps
nets without RC      129         0
GDS wires missing    5           0
DRC rule misses      6,881       0
checks passed        13          23
===================  ==========  ==========

ECO routing
-----------

The ECO stage's detailed route stopped in both partitions on a pin that its
edits did not touch::

  [ERROR DRT-1231] Pin g_column\[0\].u_column.pending_mask\[43\]$_SDFF_PP0_/SE does not have access point
  [ERROR DRT-1231] Pin g_bank\[0\].u_engine.g_staged\[1\].row\[8\]$_SDFFE_PP0P_/SE does not have access point

Both are scan enable pins, whose nets repair_design had buffered again. A
repeat of the scheduler's ECO with pin_access run before the detailed route
stopped on the same pin. The partitions therefore went to their final stage
with the net renaming alone, and the ECO's repairs (scheduler setup, slew,
capacitance and scan_out buffers) are listed as open. Those last stages, the
renaming, final, abstract and GDS, were run as the Makefile's commands
directly, because make would have rebuilt both partitions from their tree
stage once the shared flow files changed. A clean make signoff rebuilds them
with the committed tree stage, which reads the constraints again after its
balancing, so its figures can differ a little from these.

Second pass
-----------

The tile rebuilt with its clock gates copied and its groups balanced on global
route parasitics has its own record (runs/clock-groups.rst): 24 checks pass,
setup +12.9 ps, hold -45.7 ps at FF and -58.2 ps at SS.
