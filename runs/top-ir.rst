Top IR drop
===========

The top's static drop was 2.90% on VDD and 3.35% on VSS against its 1% share,
both at the same point of u_tile3 (`signoff run signoff/ume_top.toml --only
power,ir`, layout of the last full pass)::

  fail drop/VDD: 2.8971 % (at most 1), 20.3 mV at u_tile3 (135.126, 265.197)
  fail drop/VSS: 3.3531 % (at most 1), 23.5 mV at u_tile3 (135.126, 264.813)

Cause
-----

The grid itself was complete. VDD and VSS each have 33 M7 straps over the
whole height at a 10.8 um pitch, all of them block pins, 30 of them over the
tiles, with 286 V6 connections onto each tile's M6 pin straps.

The check has no current map of a partition, so it loads each partition
evenly over its M6 pin straps, each share at the strap's midpoint. The tile
has 13 straps a net, which gives 7.76 mA a strap at 70.66 mW, injected at
x = 135.126, the tile's centre line. Every tile reads the same voltage there,
and u_tile3 is only the first one named. From that point the current runs
along the 0.288 um M6 strap (about 1.32 ohm/um) to the nearest V6 of the top,
2.35 um away for VDD and 2.99 um for VSS (from ir/VDD.current.csv)::

  M6,132.7800,265.1970,M6,135.1260,265.1970,5.993e-03

which is 18.5 mV for VDD before the via.

Fix
---

The M7 straps keep their pitch, width and count, and are offset so that one
VSS and VDD pair stands 0.32 um either side of the tiles' centre line
(flow/pdn.tcl). The scheduler's centre line then also falls within 0.33 um of
a pair, which the script does not enforce.

The fix was built in a scratch copy of the flow, from the power grid stage to
the final database of the top with the partitions' views of the last pass,
and judged with the same command:

=====  ===============  ===============================================
net    before           after
=====  ===============  ===============================================
VDD    2.90% (20.3 mV)  0.31% (2.19 mV, at u_tile3)
VSS    3.35% (23.5 mV)  0.33% (2.32 mV, at clkdelay_215 in the spine)
=====  ===============  ===============================================

Total power stayed at 299 mW. In that build the global route had no overflow,
the detailed route had no violation, and the grid and routing checks passed
(`--only grid`, `--only routing`). DRC, LVS and the rest of the sign-off were
not run on it, and the top has not yet been rebuilt by make with this grid.

Notes
-----

The point load is the check's model of a partition. Spread along the strap
with contacts every 10.8 um, the same current would drop about 0.6 mV in the
top, an estimate by hand that was not run. Fed only where a chip M8 grid with
an assumed pitch of 21.6 um would cross the M7 straps, the drop was 5.33% and
5.79% with the old grid and 2.97% and 3.25% with the new one (OpenROAD's
analyze_power_grid on the grid stage's database). The chip's M8 grid is not
specified, so those feed points are no figure of the chip, and the check was
left to feed the top over its M7 pins.
