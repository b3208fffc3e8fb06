Macro pin access and partition routing
======================================

The tile's detailed route had stopped twice with DRT-0255 on SRAM data pins
inside the column channels (runs/routing.rst). The router's own log of those
runs held the cause, a thousand lines above the errors::

  [WARNING DRT-0419] No routing tracks pass through the center of Term g_column\[0\].u_column.g_row\[0\].u_sram.u_macro/rd_out[0]

Every one of the 139 signal pins of every bank SRAM had the warning (the
message limit cut the count short after the seventh macro). The macros' pins
are 24 nm squares on M4, 0.048 um above the macro's origin and then every
0.288 um, so they lie on the M4 tracks (offset 0.012, pitch 0.048) only when
the macro's origin is a multiple of 0.048 um. The floorplan placed the SRAMs
at y = 28.74, which puts every pin 12 nm off its track. The router then reached
each pin from one off-track access point, and where two such points fell close
together in a crowded channel it found no path.

fix_macro now moves each SRAM and register file by less than half a track, so
that its first pin's centre lies on an M4 track and an M5 track, and moves a
partition placed at the top to a multiple of 0.048 um in x and 0.192 um in y,
so that its M4, M5 and M6 pins meet the top's tracks. Pin access afterwards
found an on-track point for every macro pin, and the warning is gone::

  #macroGenAp            = 698
  #macroValidPlanarAp    = 698
  #macroNoAp             = 0

Changes made with it
--------------------

Derating. The scheduler's global route at a derating of 0.10 on every layer
loaded M2 and M3 to 50% and 59% and left M6 at 0.8%, and its detailed route
had 33,192 violations after the first pass and was still in the second pass
after two hours. M2 and M3 are now derated by 0.50 and 0.35 and the upper
layers keep 0.10. The same global route then used M2 at 35%, M3 at 48%, M4 at
34% and M5 at 38% of their full capacity, still with no overflow.

Intake width. The tile's intake holds 1,600 flops (about 1,000 um2 with its
multiplexers) and had a 12 um strip, so it spread between the staging stacks.
The strip is now 22 um, taken from the east margin (10 to 4 um) and the gaps
between bank columns (4.3 to 3.3 um).

Port registers. With the wider intake the placer drew the registers of the
tile's staged report to the intake logic at the west end, 240 um from their
east pins, and placed setup fell to -38 ps on staged_parity. The registers of
the east ports (52 flops found through buffers and inverters from the fire,
staged and configuration pins) are now placed in a 4 um exclusive region along
the east edge. Placed setup went to +95 ps.

Scheduler pins by bank. The scheduler's pin placer put bank 0's fire and staged
pins on the north half of its west edge, although tile 0 lies south of it, so
those buses were 195 um long at the top against 150 um in the port budgets. Each
bank's slice of the fire, staged and cfg_valid ports now takes the quarter of
the west edge that faces its tile.

=====================================  =========  ==========  ========
run                                    setup ps   hold ps     overflow
=====================================  =========  ==========  ========
tile, placed, 12 um intake             +41
tile, placed, 22 um intake             -38
tile, placed, east port region         +95
tile, clock tree stage                 +7.6       +3.3
tile, global route stage               +15.5      -120.8      0
scheduler, placed                      +36
scheduler, clock tree stage            +11.2      +5.1
scheduler, global route stage          -3.5       +4.4        0
tile, routed, extracted                +20.2      -114.3      0
scheduler, routed, extracted           -23.5      +1.8        0
=====================================  =========  ==========  ========

Routing results
---------------

The tile routed with no violation in 49 minutes on four threads, and the
scheduler in 145 minutes on eight, both with no DRT-0255::

  tile       5,726  750  ...  1  0
  scheduler  22,437  3,852  3,383  161  1  1  0

These are the violation counts after each pass. The scheduler's first pass
alone took 66 minutes at 15 GB in the run before the derating changed.

Hold in the tile intake
-----------------------

With hold repair on global route parasitics the tile's repair found 719
endpoints and had made no progress after 25 minutes. The misses are the intake
registers behind the lane inputs, whose clock is 200 ps later on global route
parasitics than on placement parasitics (intake_data[238] at FF)::

  placement       clkbuf_leaf_41_u_intake.intake_clk/Y  258.1   CLK 258.3
  global route    clkbuf_leaf_41_u_intake.intake_clk/Y  456.7   CLK 457.2

The nets of the intake's gated tree come out three times as long in the global
route as in the placement estimate (clknet_2_2_0_u_intake.intake_clk, 15
loads: 14.6 fF of wire against 45.5 fF). They cross the staging stacks, where M4
is blocked and M6 is shared with the lanes. The tile therefore routes without
hold repair at the global route stage and repairs hold in its ECO stage on
extracted parasitics.
