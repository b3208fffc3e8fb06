Full banks with a reversed lane
===============================

Every bank fires one entry a cycle, and each entry's operand must be in its
staging row before the pick. A tile writes operands into staging through one
write port, one a cycle, and reports each write on staged_valid in the next
cycle. The scheduler registers that report as the entry's staged bit and can
pick the entry in the cycle after. An operand written in cycle w can therefore
be picked from cycle w+2 on. At 64 entries a bank the write port is busy in every
cycle of a run of back-to-back steps, so a cycle in which no operand at the
tile has a free row is never made up.

Stimulus
--------

The workload run ends with 20 steps on a table of 64 entries on each of banks
0 and 1 and 32 on bank 2. Every entry is a full-word read or write on a rising
edge, four slots to a clock, with ranks in clock order and the two reads of
each clock ahead of its two writes, so that every bank fires in slot order.
The fabric starts two steps ahead and sends each step in reverse slot order,
except that the first N entries to fire go last, in slot order. N is set by
the testbench's +lane_tail=N (default 2 until the read latency became 9,
0 since then, see runs/mutants.rst). The run fails when any step after
the first four takes other than 64 cycles between step_done pulses, and it
prints the mean over those 16 steps as full_bank_step_cycles.

`make throughput-reverse` builds the testbench as `make -f mk/bench.mk sim`
does and runs the workload with THROUGHPUT_TAIL (default 0) as the lane tail.
Its verdict on the RTL at commit ed30946, built with BENCH_JOBS=2::

  THROUGHPUT FAIL: 8 full-bank steps took more than 64 cycles (longest 65), 64.50 cycles a step with lane tail 0, see build/checks/throughput/lane_tail_0.log
  THROUGHPUT PASS: every full-bank step after the first four took 64 cycles, 64.00 a step with lane tail 2

The testbench's own lines from the first of these::

  BENCH FAIL [cycle 22975] full bank step 5 took 65 cycles (step_done in cycles 21961 and 22026), expected 64
  BENCH FAIL [cycle 22975] full bank step 7 took 65 cycles (step_done in cycles 22090 and 22155), expected 64
  FIGURE full_bank_step_cycles 64.50

Results
-------

The workload run on RTL with Verilator 5.046, for seeds 1 to 3 at each lane
tail. The figures did not change with the seed.

=========  ===========================  ===================  ================
lane tail  lane order of a step         cycles a step        steps over 64
=========  ===========================  ===================  ================
0          63 down to 0                 64.50 (1.008)        8 of 16, all 65
1          63 down to 1, then 0         64.50 (1.008)        8 of 16, all 65
2          63 down to 2, then 0 and 1   64.00                0
3, 4, 6    the same with more at the    64.00                0
and 8      end
=========  ===========================  ===================  ================

These agree with the earlier figures from the mutant check's netlist with no
mutant selected (Surviving mutants, Mutant 94: full banks with a reversed
lane). The fabric held fab_in0_valid at 1 in every cycle of the traced steps,
so every operand was offered as soon as the lane could take it.

Cause
-----

A scratch copy of the testbench printed the intake, side registers, write
port and pick engine of bank 0 in every cycle of steps 5 to 7 with the strict
reverse. Cycles below count from the first pick of a step s (cycle 21960),
which picks slot k in cycle k and reads, and so frees, row k in cycle k+2.

=====  ==================================================================
cycle  bank 0
=====  ==================================================================
62     the last operand of step s+1 (slot 0) is written
63     step s picks slot 63 and frees row 61; slots 63 and 62 of step s+2
       wait in side registers, slot 61 is in the intake register, slot 60
       is still in the spine's operand buffer; no staging write; with four
       operands held the intake lowers ready for cycle 64
64     step s+1 picks its first entry; slot 61 of step s+2 is written
65-66  slots 62 and 63 are written as their rows are freed
67     slot 60 is written, then one operand a cycle down to slot 0
127    slot 0 of step s+2 is written
128    the tile reports slot 0 as staged; nothing is picked
129    step s+2 picks slot 0, one cycle late
=====  ==================================================================

Step s+2 begins with slots 63, 62, 61 and 60, whose rows step s frees in its
last cycles. The only one that could be written in cycle 63 is slot 60, and it
is fourth in lane order. Its 64 writes therefore take cycles 64 to 127 with
slot 0 last, and slot 0 can be picked only in cycle 129. Two steps of the same
parity are thus 129 cycles apart, and the steps alternate 64 and 65 cycles.
With a tail of 2 the same writes take cycles 64 to 127, but slot 0 is written
in 126 and slot 1 in 127, each two cycles before its pick.

The implementation plan (Staging) expects the four side registers to let the
lane pass the fifth operand of step s+2 as soon as the first four are parked,
and estimates the last write at cycle 125. In the steady state the lane moves
one operand a cycle, as the write port does, so it gains nothing on the bank.
The first operands of step s+2 reach the intake only from cycle 61, just as
their rows are freed, and the side registers are never full ahead of time.

Specification
-------------

The order is legal. The interface manual (Staging) lets a lane carry a step's
operands in any order, and the fabric here meets every rule of that section.
Timing of the pick states that back-to-back steps with every bank at the same
number of entries take that number of cycles each, with only the record's
arrival as the condition. It also lets a bank wait for an operand that is not
staged, but here the operand is late only because the engine takes it late.
The specification's throughput limit of 1.0 was therefore missed in release
1.0, by 0.8% for this order.

Fix
---

The cycle is lost because the rows that step s+2 needs first are freed by
step s's last picks, one cycle too late for the write port, which has no
spare cycle in two steps of 64 entries. Three changes were weighed on the
layouts of release 1.0 (commit 70f634c).

* A staged report straight from the write port arbitration, without its
  register, so that the scheduler sets the bit in the cycle of the write. The
  arbitration takes 848 ps at SS from the intake register's clock to the
  report register's data pin (tile, final database), against 195 ps from the
  report register's clock to the port, and the report crossing has 411 ps of
  flat setup slack at SS (make flat-timing, tile 0 to u_sched). Without the
  register's hold mux the report would still arrive about 600 ps later and
  miss by about 190 ps. Not built.
* The scheduler's pick taking the incoming report as well as its staged bit.
  The report leaves u_sched's input buffers 384 ps after its registers' clock
  at SS (flat) and would enter the pick loop, the scheduler's critical path by
  design, where u_sched closed with +10.5 ps of setup slack. Not built.
* The row read straight from the fire ports, a cycle before the tile's fire
  register, so that it is released a cycle sooner. The fire ports already
  reach the intake's registers at the west end in one cycle (cfg_clear, 206 ps
  of flat setup slack at SS), and the fire register to staging read path that
  this replaces takes 410 ps at SS across the tile.

The third change was built twice. The first build kept L = 10 by holding the
read data a cycle in a new staging data register (294 flops a tile), and was
stopped at the tree stage. At the floorplan its netlist held 2,503.9 um2 of cells against 2,387.9, so the tile's
outline, then derived from the area at 56%, grew from 240.084 to 243.054 um
and its die would have passed the die area limit of 17,200 um2. With the width
frozen at 240.084 um the floorplan check of the CI run failed instead::

  FAIL ume_tile: utilization 57.3% at the start, flow setting 56.0% (target 56% +- 1)

The requirements set both the 56% and the die area, so the data register was
dropped. The second build moves the staging register up a stage, so that every
later stage moves up a cycle and L becomes 9, with no new flops (2,387.0 um2
of cells, 55.8% at the floorplan). The release comes in the cycle in which
u_sched clears its staged bit from its fire register, and the row's next
operand can be written in the cycle after, so its report comes two cycles
after the clear.

=====================================  =============  =============
run (RTL, Verilator 5.046)             release 1.0    L = 9 build
=====================================  =============  =============
make throughput-reverse, lane tail 0   64.50 (FAIL)   64.00 (PASS)
make throughput-reverse, lane tail 2   64.00          64.00
make -f mk/bench.mk sim, 12 runs       12 pass        12 pass
read latency, every bank and run       10             9
=====================================  =============  =============

Not checked
-----------

* The layouts of the latency-9 tile. Its first build is recorded in
  runs/staging-read-build.rst, and no level of it has passed sign-off yet.
* make throughput-reverse on a gate-level netlist of the latency-9 RTL.

* Gate-level netlists with the new plusarg. Only the mutant check's netlist
  was run, before this record, with the lane tail set in a scratch copy.
* Lane orders other than a reverse with an in-order tail, such as a shuffle
  of every step at 64 entries a bank.
* Banks 1 to 3 in the trace. Only bank 0 was traced, although step_done
  covers every bank.
* NUM_PORTS above 160, and tables with narrow writes, whose steps are not
  back to back.
* The mutant check was not run again. The default lane tail keeps every
  testbench run as before, and `signoff run signoff/ume_tile.toml --only
  design,bench -j 2` passed all 15 bench items with full_bank_step_cycles 64.
