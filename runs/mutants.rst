Surviving mutants
=================

The sign-off command's mutant runs catch 29 of 30 mutants at ume_top and 29
of 30 at ume_sched (20 of 20 control mutants at each), which meets the run
set's bars. One mutant survives at each level:

=========  ==========================================  ======================================================
level      mutant                                      mutated pin
=========  ==========================================  ======================================================
ume_top    8, rtl/ume_staging_regfile.sv line 13,      wclk of u_tile2.u_intake.g_data_file[2].u_file.u_macro
           clock inverted
ume_sched  4, rtl/ume_base_sram.sv line 10,            clk of u_table.u_base_sram.u_macro
           clock inverted
=========  ==========================================  ======================================================

Both were run again with `signoff run signoff/ume_sched.toml --only mutants`
and the same for ume_top, each in its own output folder (6 min 29 s and
9 min 14 s with -j 4). Both stay as listed misses, for the reason below.

Why no test shows them
----------------------

Each mutant inverts the clock pin of one macro model. Every input of these
macros comes from registers clocked on the rising edge, so in a zero-delay
simulation the falling edge samples the same address, data and enables, and
the only change is that the macro's contents or output change half a cycle
early. A register file so mutated returns the new row only to a read made in
the cycle of the write, and the mutated SRAM differs only at the end of the
second of two back-to-back accesses.

No legal input makes either happen. A staging row is written only when it is
free, and it is freed only after the pick has read it (Ergene-UME interface,
Staging), so the earliest rewrite of a row comes in the cycle
after its read. The scheduler selects the base SRAM in the cycle that decodes
a base-word access and in the read cycle of each walk step, and uses its
output only in the following cycle, in which the SRAM is never selected.
Over the twelve bench runs, tile 2's data file 2 took 27,207 writes, 4,761
of them in the cycle right after their row was read and none in the same
cycle. The base SRAM saw 21,827 accesses, never two in consecutive cycles.

Stimulus tried
--------------

Two cases were run with each mutant switched in, in a scratch copy of the
testbench built from the mutated netlists that the command wrote:

* staging reuse: on every bank the lanes were filled three steps ahead, so
  that every freed row was refilled from a side register in the next cycle,
  with random data in all four 64-bit columns, reads checked against the
  ordering rule;
* base and width copy: walks with gaps of two and three cycles between SRAM
  reads, a read-back of every entry and base word, traffic at every width,
  and a core reset swept over 40 cycles of a run-set walk.

=====================  ===========================================  =======================================
case                   mutant switched in                           result
=====================  ===========================================  =======================================
staging reuse          none                                         pass
staging reuse          top 8                                        pass
staging reuse          sched 4                                      pass
staging reuse          top 98 (tile 0 intake_valid stuck at 1)      fail: no step progress for 6,000 cycles
base and width copy    none                                         pass
base and width copy    top 8                                        pass
base and width copy    sched 4                                      pass
base and width copy    top 17 (base SRAM select inverted)           fail, 1,407 mismatches
base and width copy    sched 107 (base_fetch inverted)              fail, 163 mismatches
=====================  ===========================================  =======================================

Neither case was added to the bench, since neither shows a survivor and
every run slot is in use. A two-model testbench of the macro models alone
shows the mechanism: a read in the cycle of a write returns the new row only
from the mutated register file, and back-to-back reads return the second
word early only from the mutated SRAM.

Not checked: the result rests on zero-delay RTL with the project's own macro
models, not on macro timing. A core reset during a run-set copy, whose
outcome the interface document states, is not checked by any bench run,
and the scratch sweep above only printed its outcome.

Tile mutants
------------

The tile's mutant check was run before and after the testbench change of
commit 0813208, with `signoff run signoff/ume_tile.toml --only mutants -j 2`
and its own output folder each time. Both runs meet the run set's bars:

=======  ========================  ==================================  ===================  ============
commit   all mutants caught        control mutants caught              survivors            wall time
=======  ========================  ==================================  ===================  ============
2855d25  28 of 30 (2 equivalent)   17 of 20 (98 by hanging; 1 set      18, 24, 94, 97, 109  6 min 28 s
                                   aside)
0813208  28 of 30 (2 equivalent)   18 of 20 (1 set aside)              18, 24, 97, 109      5 min 30 s
=======  ========================  ==================================  ===================  ============

`signoff run signoff/ume_tile.toml --only bench -j 2` at commit 0813208
passed all 15 items in 1 min 56 s, with full_bank_step_cycles 64,
step_cycles 40 and a read latency of 10 cycles on every bank.

Mutant 94: full banks with a reversed lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 94 holds the '~|same_row' term of u_intake.intake_direct at 0, so no
operand is written straight from the intake register and each one spends a
cycle in a side register first. This costs nothing while the lane is ahead of
the bank, which it was in every step of the 40-entry workload.

The workload run now ends with 20 further steps. The table holds 64 entries
on each of banks 0 and 1 and 32 on bank 2, all full-word reads and writes on
rising edges, four slots to a clock and the two reads of each clock ahead of
its two writes, so that every bank fires in slot order. The fabric starts two
steps ahead and sends each step in reverse slot order, except that the two
entries fired first go last, in slot order. Each operand of step s+2 then
finds its row still held by step s, the lane waits on the side registers until
late in step s, and the first operands of step s+2 are written just before
their picks. The run asserts that every step after the first four takes 64
cycles between step_done pulses, which the throughput requirement and the
rule for back-to-back steps give (Ergene-UME interface, Timing of the pick).
In the mutant check the workload run now fails on mutant 94::

  BENCH FAIL [cycle 22974] full bank step 4 took 65 cycles (step_done in cycles 21896 and 21961), expected 64
  BENCH FAIL [cycle 22974] full bank step 6 took 65 cycles (step_done in cycles 22025 and 22090), expected 64

The lane order was chosen on the mutant check's own netlist bench, built with
the check's command line into a scratch folder and run with the mutant
selected by its plusarg. The length of the in-order tail was set by a plusarg
that commit 0813208 did not keep, and which the testbench now has as
+lane_tail. Figures are cycles a step over the last 16 steps:

============================================  =========  =========  ==========
lane order on banks 0 and 1                   no mutant  mutant 94  mutant 109
============================================  =========  =========  ==========
slot order, the same as the fire order        64.00      64.00      not run
strict reverse                                64.50      65.00      64.50
reverse, the lowest entry last                64.50      65.00      64.50
reverse, the lowest two last in slot order    64.00      64.50      64.00
reverse, the lowest 3, 4, 6 or 8 last         64.00      64.00      not run
============================================  =========  =========  ==========

The chosen order gave 64.00 without a mutant and 64.50 with mutant 94 from
four more random starts as well (seeds 2 to 5, with random initial values).

The strict reverse shows a throughput miss of the design itself: without any
mutant, the first pick of every second step comes one cycle late, 64.50
cycles a step, or 1.008 against the limit of 1.0. The estimate in the
implementation plan (Staging), that four side registers let the last operand
of step s+2 be written by cycle 125 of the 128 available, does not hold for
this order. The testbench keeps the two-entry tail because every run must pass
on the RTL. The miss is open, and the frozen RTL was not changed. The RTL
bench gives the same 64.50 with +lane_tail=0, and `make throughput-reverse`
checks it (Full banks with a reversed lane). No gate-level netlist was run.

Mutants that stay
~~~~~~~~~~~~~~~~~

No legal input was found that shows the four other survivors at the block
edge. Each stays as a listed miss for the reason given below, none of which is
proved by a tool. The check's own proof did not finish on any of them.

==========  ==================================  ===============================================
mutant      line                                mutation
==========  ==================================  ===============================================
18 (all)    rtl/ume_tile_pipeline.sv:184        s4_width[1] stuck at 0 in one comparison
                                                "4'(level) >= s4_width" of column 2's mask
24 (all)    rtl/ume_tile_pipeline.sv:258        u_pipeline.s3_valid left out of the reset
97          rtl/ume_tile_align.sv:90            u_align.aligned_valid left out of the reset
109         rtl/ume_tile_intake.sv:203          the reduction inside '~|same_row' stuck at 0,
                                                which drops the term from intake_direct
==========  ==================================  ===============================================

Mutant 18 turns width code 7 into 5 in the comparison for level 6, so a
128-bit write would also test bit 6 of the offset. For the bits of column 2
that bit is 0, and the mask changes only for a 128-bit field at an odd
multiple of 64 bits. The offset is the low byte of B + (A << 7), and B is a
multiple of 128 because a base that is not a multiple of its width is refused
with code 2 (Ergene-UME interface, Register map, and Effective address and
data). Base words kept through a core reset must be written again after it
(Ergene-UME interface, Register map), so every base that reaches a tile is
aligned. Tried: the sweep run's narrow writes at every width, with 128-bit
fields at offsets 0 and 128 on every bank, and a scratch case in the sweep run
that wrote bases 64 and 192 with width code 7 to one entry of each bank (both
refused with code 2, as the reference model expects) and then fired full
writes, those 128-bit writes and full reads of the same words for 16 steps.
Both pass with and without the mutant.

Mutant 24 lets s3_valid take s2_valid in the first cycle of a tile reset. From
the second cycle on s2_valid is clear, and in that first cycle the reset holds
s4_valid clear, so a read caught at s2 goes no further. What changes is a
load of the s4 data registers, which the next valid access overwrites. Only a
tile reset of a single cycle would let the read through, and the tile's reset
lasts as long as rst_n is held, at least 4 cycles (Ergene-UME interface,
Resets). After the reset the table's valid bits and run are clear, so no pick
reaches the tile before run is set again.

Mutant 97 lets aligned_valid take result_valid in the first cycle of a tile
reset. lane_out_valid is held clear throughout the reset, so the only change
is one load of lane_out_tag and lane_out_data while lane_out_valid is 0. The
spine loads fab_out<b>_tag and fab_out<b>_data only with lane_out_valid, and
they are undefined while fab_out<b>_valid is 0 (Ergene-UME interface,
Top-level ports), so nothing changes at the block edge.

For 24 and 97 the reset_core run (resets of 4 cycles while every bank fires)
and the reset_traffic run (a 6-cycle reset in mid-traffic and a register
write in the first cycle after it) were run by the check. A scratch case in
the reset_traffic run added 20 core resets of 4 and 5 cycles, started 0 to 9
cycles after the third step_done of dense traffic (64 entries on 8 clocks,
three reads to each write, mixed widths), each followed by a status read
issued as the reset ended and checked to read 00000001. A monitor on tile 0's
ports counted the reads fired in the 12 cycles before the tile entered reset:
for every distance from 0 to 12 cycles, 10 to 20 of the resets had such a
read, so every stage of the read pipeline held a read at some reset. The case
passed with mutant 24, with mutant 97 and without a mutant.

Mutant 109 would let an operand be written directly while an older operand
for the same row waits in a side register. A side register's free_q is loaded
with whether its row is free in the next cycle and then follows every release
and write of that row, so it always equals the inverse of the row's staged
bit. When the intake's row is free, every side register of that row is free
as well, the oldest of them is ready, and ~|side_ready already blocks the
direct write, which keeps the order of operands for one row (Ergene-UME
interface, Staging). Tried: every bench run and the full-bank steps of the
workload run, which fill the side registers on every step. All pass with the
mutant, at 64.00 cycles a step.

Not run: the scratch cases for 18, 24 and 97 were not added to the bench,
since none of them shows a survivor and every run slot is in use.
Tile mutants at read latency 9
------------------------------

The tile's mutant check was run on the RTL of commit 18f4fca, in which the
staging row is read and freed straight from the fire ports (commit 6efe908)
and the read latency is 9. The check meets the run set's bars:

=======  =========================  ======================  ==================================  ===========
commit   all mutants caught         control mutants caught  survivors                           check time
=======  =========================  ======================  ==================================  ===========
18f4fca  27 of 30 (3 equivalent)    16 of 20 (2 set aside)  20, 29, 30, 94, 95, 105, 107        1,216.6 s
=======  =========================  ======================  ==================================  ===========

Control mutants 97 and 110 were set aside by the command's rule for macro
pins, without proof, and drawn again. In this draw 97 is s5_word[8] stuck at 0
in the write-back's bank_write, so it is not the earlier mutant 97.

Removing the staging read cycle renumbered the pipeline stages. The staging
register (old s3) is now s2, the address register (old s4) is s3, and so on
to the merge cycle, now s5. Mutants are mapped to the earlier list by their
fault, not by the stage names:

=========  ==============================  ===============================================  ==========
mutant     line                            mutation                                         earlier
=========  ==============================  ===============================================  ==========
20 (all)   rtl/ume_tile_pipeline.sv:238    u_pipeline.s3_valid, the address register's      new
                                           valid, left out of the reset
29 (all)   rtl/ume_tile_intake.sv:193      '~|older_q' stuck at 1 in side_ready of          new
                                           side register 3
30 (all)   rtl/ume_tile_intake.sv:203      port_free stuck at 1 in intake_direct            new
94         rtl/ume_tile_intake.sv:203      '~|same_row' stuck at 0, so no operand is        94
                                           written from the intake register
95         rtl/ume_tile_align.sv:90        u_align.aligned_valid left out of the reset      97
105        rtl/ume_tile_pipeline.sv:261    '~s3_narrow' stuck at 1 in bank_write[1],        new
                                           which drives the write enable of the row 1
                                           SRAM in all four columns
107        rtl/ume_tile_intake.sv:203      the reduction inside '~|same_row' stuck at 0,    109
                                           which drops the term from intake_direct
=========  ==============================  ===============================================  ==========

Mutant 20 is not the earlier 24. That one left the staging register's valid,
now s2_valid, out of the reset. The mutated nets were read in the check's
mutated netlist, where each mutant is a gate on its select bit.

Mutant 94: the strict reverse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 94 was caught at commit 0813208 by the full-bank steps of the workload
run. Since the row is now freed a cycle earlier, the lane order of those steps
(the reverse, with the two entries fired first sent last) leaves a cycle of
slack, and the cycle that the mutant spends in a side register goes unseen.
The strict reverse no longer costs a cycle without a mutant, which is what
`make throughput-reverse` checks. The workload run now sends each full-bank
step in the exact reverse of its fire order (+lane_tail now defaults to 0).

The lane order was chosen on the check's own netlist bench, built with the
check's command line into a scratch folder and run with the mutant selected by
+signoff_mutant. Figures are cycles a step over the last 16 steps:

=============================================  =========  =========  ===========
lane order on banks 0 and 1                    no mutant  mutant 94  mutant 107
=============================================  =========  =========  ===========
strict reverse (+lane_tail=0)                  64.00      64.50      64.00
reverse, the lowest entry last                 64.00      64.50      not run
reverse, the lowest two last (the old order)   64.00      64.00      64.00
reverse, the lowest three last                 64.00      64.00      not run
=============================================  =========  =========  ===========

With the change, the workload run on that netlist bench fails on mutant 94::

  BENCH FAIL [cycle 22973] full bank step 4 took 65 cycles (step_done in cycles 21896 and 21961), expected 64
  BENCH FAIL [cycle 22973] full bank step 6 took 65 cycles (step_done in cycles 22025 and 22090), expected 64
  BENCH FAIL 8 failures

Seeds 2 to 5 (+seed=N, with Verilator's random initial values) gave 64.00
without a mutant and 64.50 with mutant 94, each with 8 failures. The same
workload run passes, at 64.00, with each of mutants 20, 29, 30, 95, 105 and
107. `make sim` on the RTL passes all 12 runs with the change, with
step_cycles 40.00, full_bank_step_cycles 64.00 and a read latency of 9 on
every bank.

Equivalent tile mutants
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 20, 29, 30, 95, 105 and 107 change no output of ume_top under any
legal input, and are recorded as equivalent. The sign-off command still counts
them as survivors, since its proof runs with every tile input free, and its
bars are met with them (27 of 30 and 16 of 20 at commit 18f4fca). The RTL was
not changed to remove any of them. Each argument rests on an invariant or a
behaviour that a check now holds:

=========  =============================================  ==========================================
mutants    the argument rests on                          held by
=========  =============================================  ==========================================
29, 107    every valid side register's free_q equals      assertions free_follows_row,
           the inverse of its row's staged bit            older_never_decides and
                                                          same_row_never_decides in
                                                          ume_tile_intake, in every RTL run
30         a base and width word never meets an operand   assertion config_alone in
           at the write port                              ume_tile_intake, in every RTL run, and
                                                          the rule in the Ergene-UME interface,
                                                          Partition ports
20, 95     a core reset lasts 4 cycles or more and both   cover points reset_meets_full_write and
           neighbouring valid bits are reset              reset_meets_result, reached in the
                                                          reset_traffic run
105        the bank SRAM returns the old word in a        `make macro-models`
           write cycle
=========  =============================================  ==========================================

The assertions are concurrent assertions beside the logic they guard. Each is
judged only in cycles in which rst_n and a flag reset_seen, both as sampled at
the clock edge, are 1 and scan_en is 0. The flag is a variable of ume_pkg, set
by the action of the assertion reset_applied when rst_n has been 0 at two
edges in a row (a reset lasts at least 4 cycles), and that assertion fails
silently in every reset. Synthesis reads the RTL with assertions ignored, so
it sees no logic for the flag, and the synthesized netlists of ume_tile,
ume_sched and ume_top are byte-identical to those of release 1.1.

The gate-level runs of ume_sched and ume_top simulate the tiles' RTL from
random and all-ones starts. `signoff run --only gatesim` on the netlists of
the release 1.1 rebuild (runs/release-1.1-rebuild.rst) failed with three
earlier forms of the condition:

==========================================  ==========================================
condition                                   gate-level runs passed
==========================================  ==========================================
disable iff rst_n low or scan_en high       0 of 24 at ume_sched and at ume_top, in
                                            the first cycle, before the reset
                                            reached the tiles
flag set by one reset cycle, in disable     12 of 24 at ume_top (the final netlist's
iff                                         runs from seeds 2 and 3)
flag set by one reset cycle, in the         12 of 24 at ume_top (seed 2, second
antecedent                                  cycle)
flag set by two reset cycles, in the        24 of 24 at ume_sched and at ume_top
antecedent (committed)
==========================================  ==========================================

The simulator samples the first clock edge from values that no register saw,
so one reset cycle at that edge could set the flag while the state stayed
arbitrary::

  fails from seed3, ones: %Error: ume_tile_intake.sv:219: Assertion failed in ume_tb.dut.u_u_tile0.u_intake.config_alone: 'assert' failed.
  [2000] %Error: ume_tile_intake.sv:198: Assertion failed in ume_tb.dut.u_u_tile2.u_intake.g_side[1].free_follows_row: 'assert' failed.

A register for the flag in ume_tile_intake, even one that nothing reads,
changed the tile's synthesized netlist (its wire numbering), so it was not
used.

Mutants 29 and 107
^^^^^^^^^^^^^^^^^^

Mutant 29 lets side register 3 be ready while an older operand for its row
waits in another side register, and mutant 107 drops '~|same_row' from
intake_direct. A side register's free_q is loaded with whether its row is free
in the next cycle and then follows every release and write of that row, so it
equals ~staged[row_q] while the register is valid. All valid side registers of
one row are therefore ready together, and the oldest of them, loaded before
the others, holds them back through earlier_ready. older_q never decides, so
side_write is the same with mutant 29. When the intake's row is free, every
side register of that row is free as well and the oldest is ready, so
~|side_ready already blocks the direct write and mutant 107 changes nothing.
A case that fills several side registers of one row: bank 0 has one full-read
entry and the lane sends operands of steps 0 to 5 before any record. Rows
(0,0) and (1,0) take steps 0 and 1, side registers 0 to 3 take steps 2 to 5,
and step 2's operand is written before step 4's.

free_follows_row holds the invariant, and older_never_decides holds that a valid,
free register with an older operand pending is held back by an earlier ready
register, and same_row_never_decides that a valid same-row side register
never is the only term that blocks a direct write. With scan_en at 1 the side
registers' clock gates reload row_q while they are valid, which breaks the
invariant, but scan_en is the shift enable and not a functional input.

Mutant 30
^^^^^^^^^

Mutant 30 lets an operand be written from the intake register in the cycle in
which a base and width word is written, and the operand's address is then
lost. When run is set in cycle c, lane_in_ready is 0 from c+2, cfg_clear drops
the operand taken in c+1, the first config_valid comes in c+5, and the first
operand after the copy reaches the intake four cycles after the last
config_valid, so config_valid never meets intake_valid or a valid side
register. config_alone holds this, and the rule is stated in the Ergene-UME
interface, Partition ports. The scratch case copy_edge of the earlier record
(the nearest transfer 4 cycles after a word at every tile) passes with the
mutant.

Mutants 20 and 95
^^^^^^^^^^^^^^^^^

Mutant 20 leaves s3_valid, the address register's valid, out of the reset, and
mutant 95 leaves aligned_valid out of it. In the first cycle of a tile reset
s3_valid then takes s2_valid and aligned_valid takes result_valid. Case: a full
write to word 5 picked in r-3 and a read picked in r-6, core reset from r.
With mutant 20 the word is written in r+1, during the reset, and with mutant
95 lane_out_tag and lane_out_data load once while lane_out_valid is 0. Both
neighbouring valid bits are reset and a reset lasts at least 4 cycles, so both
registers are 0 from r+2. The word is one whose contents are kept but not
trusted after a core reset (Ergene-UME interface, Resets), and the spine loads
fab_out<b>_tag and fab_out<b>_data only with lane_out_valid, so nothing changes
at the block edge.

The cover points count the cycles in which a tile reset starts with the case
in place: reset_meets_full_write (a full write in the staging register, whose
valid s3_valid takes with mutant 20), reset_meets_access (any access there)
and reset_meets_result (result_valid, which aligned_valid takes with mutant
95). `make sim` prints their counts, summed over the four tiles:

========================================  ==============  ===============  ==============
run                                       access          full write       result
========================================  ==============  ===============  ==============
test=reset_traffic                        35              15               19
test=reset_core,ctl_period_ns=3.1         10              1                10
every other run                           0               0                0
========================================  ==============  ===============  ==============

The reset_traffic run applies 9 core resets in traffic (FIGURE
core_resets_in_traffic 9) and passes (runs/bench-latency-and-macros.rst, Core
resets against full writes and reads in flight).

Mutant 105
^^^^^^^^^^

Mutant 105 makes a narrow write to a word of row 1 write its access data (the
field repeated across the word) into the whole word while it is in the address
register. Case: a narrow write to word 300 picked in t and a read of it in
t+1. The mutant writes the repeated field in t+4, the read takes the merged
word through forwarding and the write-back in t+6 restores the word. A narrow
write picked in t makes the bank pick nothing in t+2 (Ergene-UME interface,
Timing of the pick), so the only access that reads the wrong word is one
picked in t+1 to the same word, which takes merged_q by forwarding, or a full
write there, which replaces the word and cancels the write-back. The word
stays wrong only when a core reset cuts off the write-back, and it is then not
trusted.

The equivalence rests on the macro model returning the old word in a write
cycle, so that the merge of the narrow write reads the word before the
mutant's write. `make macro-models` checks that behaviour of the bank SRAM
model (fakeram_256x64) and of the other two macro models, and fails on a copy
that returns the new word (runs/bench-latency-and-macros.rst, Macro model
test). The term is kept.

Assertions seen to fail
^^^^^^^^^^^^^^^^^^^^^^^

Each assertion was seen to fail on a scratch copy of the RTL with the
invariant broken, with `make sim BENCH_JOBS=2`, the committed RTL and the
committed testbench. An assertion that fails stops the run with %Error, which fails it. Where
one break tripped an earlier assertion first, that assertion was taken out of
the copy so that the next one could be seen.

======================  ==========================================  ====================================
assertion               break in the copy                           runs stopped by the assertion
======================  ==========================================  ====================================
free_follows_row        free_q keeps its value when its row is      5 of 12 (ordering, staging,
                        filled (free_q <= free_q | row_released)    random seeds 1 to 3)
older_never_decides     earlier_q loaded with 0                     random seed 1 (the workload and
                                                                    staging runs stopped on
                                                                    free_follows_row first)
same_row_never_decides  free_q loaded with 0, free_follows_row      ordering, random seeds 1 to 3,
                        taken out                                   reset_control
config_alone            side registers kept over cfg_clear          staging, the only run that failed
                        (valid_q <= rst_n & valid_q),               (with free_follows_row in, an
                        free_follows_row taken out                  earlier copy stopped there first)
======================  ==========================================  ====================================

For example::

  [20743000] %Error: ume_tile_intake.sv:199: Assertion failed in ume_tb.dut.u_tile1.u_intake.g_side[2].free_follows_row: 'assert' failed.
  [11281000] %Error: ume_tile_intake.sv:202: Assertion failed in ume_tb.dut.u_tile2.u_intake.g_side[2].older_never_decides: 'assert' failed.
  [20592000] %Error: ume_tile_intake.sv:228: Assertion failed in ume_tb.dut.u_tile1.u_intake.same_row_never_decides: 'assert' failed.
  [28656000] %Error: ume_tile_intake.sv:224: Assertion failed in ume_tb.dut.u_tile0.u_intake.config_alone: 'assert' failed.

Line numbers are those of each copy. A copy that only let the tile's
lane_in_ready rise while cfg_lane_enable was 0 broke nothing that the runs
reach: all 12 passed, because no run offers an operand to a lane during a
copy. On the RTL itself every run passes and no assertion fails.

The cover point free_behind_older counts the cycles in which a valid, free
side register has an older operand of its row pending, the state in which
older_q could decide. On the RTL `make sim` gives 20, 11 and 19 in the random
runs (seeds 1 to 3), 4 in test=staging, 1 in test=ordering and 0 in the other
runs, with older_never_decides holding in every cycle.

The sign-off command's mutant check at ume_tile, run by .ci/run on a clean
clone of commit 3b3dfbd (the extended reset_traffic run and the bench's own L
and D), gave the same survivors. The assertions are not in its mutated
netlists, since Yosys reads the RTL without them:

=======  =========================  ======================  ============================
commit   all mutants caught         control mutants caught  survivors
=======  =========================  ======================  ============================
3b3dfbd  27 of 30 (3 equivalent)    17 of 20 (2 set aside)  20, 29, 30, 95, 105, 107
=======  =========================  ======================  ============================

ume_top and ume_sched were unchanged in the same run (survivors 8 and 4, 20 of
20 control mutants at each). Not run: any gate-level run with the scratch
copies.
