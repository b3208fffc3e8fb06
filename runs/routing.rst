Partition routing
=================

Global routing of the tile with the platform's layer derating of 0.25 did not
converge. After 42 of 100 extra iterations it was stopped, and a probe with
five iterations showed where the overflow was::

  M4              269767         82908           30.73%             5 /  0 / 555
  M5              330934         56833           17.17%             0 /  4 / 465
  M6              280630        100083           35.66%             4 /  0 / 396
  Total          1485294        423764           28.53%            11 /  7 / 1650

The 1,090 congested cells lay between x = 0 and 75 um, around and just east
of the three staging stacks, where the lanes and the register files' read and
write data cross the stacks on M6 and turn into the datapath band. The average
use was only 28%, so the derating was lowered to 0.10. The same probe then
left 272 overflows, and the full run reached none after 27 extra iterations.

==================  =========  ========  ===============
tile, derating      overflow   usage     extra iterations
==================  =========  ========  ===============
0.25 (probe, 5)     1,650      28.5%     5
0.10 (probe, 5)     272        23.2%     5
0.10                0          23.6%     27
==================  =========  ========  ===============

The scheduler routed globally with no overflow at 0.10 (33.6% use).

Hold after global routing
-------------------------

Setup stayed met on global route parasitics (tile +9 ps, scheduler +11 ps
after repair), but the tile's hold at SI pins inside the lane intake fell to
-152 ps. The router had taken the non-default rule off the intake's clock
nets to relieve the congestion there (GRT-0273), and their detours moved the
side registers' clock::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_intake.g_side\[1\].side_clk

Hold repair then added 382 buffers, which detailed placement could not fit
into the intake beside the register files (DPL-0036, 146 cells). With a
displacement of up to 60 um allowed, the last run placed them, but hold
repair stopped at -62 ps on the same SI pins (RSZ-0064) after 50 buffers, and
the legalisation lengthened the wires by 11%.

The incremental global route after that legalisation did not finish in
25 minutes. It kept removing the non-default rules of the intake's clock
nets, down to the root::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_intake.g_side\[2\].side_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

It was stopped, and the tile now keeps the hold repair of its clock tree
stage only (route_hold_repair_ume_tile in the Makefile). Its global route
stage then finished with no overflow, with setup met and the hold misses left
on the SI pins of the intake's side registers.

===================================  ========  ==========  ========
tile, global route stage             setup ps  hold ps     overflow
===================================  ========  ==========  ========
derating 0.10, first                 +9        (DPL-0036)  0
balanced tree, displacement 60       +20.5     -61.9       (stopped)
no hold repair at this stage         +20.5     -91.4       0
===================================  ========  ==========  ========

The ten worst hold endpoints are all SI pins of u_intake.g_side[0] and
g_side[3] (data_q), between -91 and -71 ps at FF. These are shift paths,
which functional mode disables through scan_en, but signoff's shift mode
times them. They were not repaired.

Detailed routing of the tile
----------------------------

The tile's detailed routing stopped in its first pass, 2.5 minutes in, with
21 unroutable nets::

  [ERROR DRT-0255] Maze Route cannot find path of net g_column\[2\].u_column.g_row\[0\].u_sram.write_data\[58\] in worker of routeBox ( 167580 63840 ) ( 171570 67830 ).
  [ERROR DRT-0255] Maze Route cannot find path of net g_column\[1\].u_column.g_row\[0\].u_sram.read_data\[22\] in worker of routeBox ( 111720 31920 ) ( 115710 35910 ).

Every failing worker box lies on a pin edge of the SRAMs of columns 1 and 2
(x = 111.7, 119.7, 159.6 and 167.6 um, from y = 31.9 to 67.8 um), and 12 of
the 21 nets are SRAM read or write data. Columns 0 and 3 routed. The M5
supply straps, at a pitch of 5.4 um, run straight over those pin edges::

  VSS M5 168.180-168.300 y 0.5-70.3
  VDD M5 168.372-168.492 y 0.8-70.7
  g_column\[2\].u_column.g_row\[1\].u_sram.u_macro R0 168.153-184.873

The pins of this SRAM lie on M4 along x = 168.15 to 168.2, under both
straps, and in column 1 the straps at 114.18 to 114.49 cover the pin edge of
the other SRAM. This looked like the cause, so the tile was rebuilt with an
east margin of 7.9 um in place of 10, which moved every SRAM pin edge at
least 0.48 um away from the straps, as measured on the new power grid::

  g_column\[1\].u_column.g_row\[0\].u_sram.u_macro MY edge 115.452 nearest strap 0.960
  g_column\[2\].u_column.g_row\[1\].u_sram.u_macro R0 edge 169.728 nearest strap 1.236

Its clock tree stage met setup by 26 ps and hold by 3 ps, and global routing
again reached no overflow. Without hold repair on global route parasitics
the intake's own registers then missed hold at their D pins, behind the lane
inputs (functional paths)::

  u_intake.intake_row[4]$_DFF_P_/D      -89.5
  u_intake.intake_data[197]$_DFF_P_/D   -82.9

Detailed routing failed in the same way, now on 26 nets in columns 1 to 3
(17 of them SRAM read or write data), with the failing worker boxes again
along the pin edges inside the column channels::

  [ERROR DRT-0255] Maze Route cannot find path of net g_column\[3\].u_column.g_row\[0\].u_sram.write_data\[30\] in worker of routeBox ( 215460 55860 ) ( 219450 59850 ).

So the straps were not the cause, and the margin went back to 10 um. The
failing nets all reach SRAM pins from the 8 um channel, which also holds the
column's output registers, merge logic and the hold buffers of the SRAM
inputs. Whether the channel is too narrow for its pins and cells, or the
pins have too few access points, was not found.

=================================  ========  ========  ========  ========
tile run                           setup ps  hold ps   overflow  route
=================================  ========  ========  ========  ========
margin 10, global route stage      +20.5     -91.4     0         21 nets
margin 7.9, clock tree stage       +26.2     +3.0      -
margin 7.9, global route stage     +18.7     -89.5     0         26 nets
=================================  ========  ========  ========  ========

The scheduler was still in its second pass of detailed routing when this
record was written.
