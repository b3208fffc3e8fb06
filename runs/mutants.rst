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

Mutants that stay
~~~~~~~~~~~~~~~~~

No legal input was found that shows mutants 20, 29, 30, 95, 105 or 107 at the
block edge. Each stays as a listed miss for the reason below. The check's own
proof reported a difference on every one of them, with all tile inputs free.

Mutant 20 lets s3_valid take s2_valid in the first cycle of a tile reset, so
that the access then held in the address register drives the bank pins for
one cycle of the reset. From the next cycle on, s2_valid is clear. s4_valid
and s5_writeback are held clear, so a read goes no further and a narrow write
loads only the column's pending register. A full write, however, reaches the
SRAM, where without the mutant it is lost. The only change is therefore the
contents of one bank word after a core reset, and these are kept but not
trusted (Ergene-UME interface, Resets). The reference model clears its known
bits on a core reset, and the tiles are reset only with the core (Ergene-UME
interface, Partition ports). A reset lasts at least 4 cycles, so s3_valid is
clear when it ends.

Mutant 105 makes a narrow write to a word of row 1 write its access data (the
field repeated across the word) into the whole word while it is in the address
register. The bank SRAM has no bit mask, so the word is wrong until the
write-back. The macro returns the old word in a write cycle, so the merge is
unchanged, and the write-back two cycles later writes the same merged word as
without the mutant. A narrow write picked in cycle t makes the bank pick
nothing in cycle t+2 (Ergene-UME interface, Timing of the pick), so the only
access that reads the wrong word is one picked in cycle t+1 to the same word.
A read or narrow write there takes merged_q by forwarding, and a full write
there replaces the whole word and cancels the write-back. The word stays wrong
only when a core reset cuts off the write-back, and it is then not trusted
(Resets). The result rests on the read-before-write behaviour of the project's
macro model.

Mutant 29 lets side register 3 be ready while an older operand for its row
waits in another side register. The write port still takes the older one
first. older_q is loaded with a subset of earlier_q and cleared by the same
writes, and every valid side register of one row holds the same free_q,
because free_q is loaded with whether the row is free in the next cycle and
then follows every release and write of that row. Whenever the mutant makes
register 3 ready, the oldest register of its row is ready too, was loaded
before it and blocks it through earlier_ready. side_write and intake_direct,
and with them every output, are therefore unchanged. This holds for any input
sequence in which scan_en is 0. With scan_en at 1 the side registers' clock
gates reload row_q while they are valid, and scan_en is the shift enable
(Ergene-UME interface, Top-level ports), not a functional input. The check's
proof found a difference in frame 8 with scan_en free. Its counterexample was
not read out, so it is not known whether it uses scan_en. A bounded check of
ume_tile_intake alone, with Yosys's sat on a miter with scan_en at 0 (clock
gates written as enables, data 64 bits wide, register files cut out), found
no difference in the first 8 cycles from a zero start. It reached neither
frame 8 nor a proof, since the 12-cycle run was stopped after 15 minutes. The
same harness with mutant 30's change showed a difference in cycle 5.

Mutant 30 lets an operand be written from the intake register in the cycle in
which a base and width word is written. The address file then takes the base
and width word and the operand's address is lost. This needs a lane transfer
at the tile in the same cycle as cfg_valid. The copy runs only for a write of
1 to run, which is performed only while run is 0 and status shows idle
(Ergene-UME interface, Register map), and the lanes take no operand while the
copy runs (Staging). In the RTL, cfg_lane_enable is registered from
~copying, lane_in_ready is registered from it in the tile, and the spine's
operand buffer adds a register, so the first transfer comes 4 cycles after
the last cfg_valid at the earliest.

A scratch case (copy_edge) was run for this. In each of 8 rounds it wrote 16
entries ending at entry NUM_PORTS-1, so that the walk ends right after the last
base and width word, with random widths and the last word on a different bank
each round. Every lane offered the first step's operands from before the write
of 1 to run, and the case then checked 5 steps of reads. A monitor counted the
cycles from each tile's last cfg_valid to its next lane transfer, and from a
transfer to the next cfg_valid:

=================  =========================  ===========================
runs               nearest transfer after a   nearest word after a
                   word (cycles)              transfer (cycles)
=================  =========================  ===========================
12 bench runs      22 (workload, tiles 2 and  133 (reset_traffic and
                   3)                         staging, tile 0)
copy_edge          4 (every tile)             1,809 or more
=================  =========================  ===========================

The copy_edge case passes without a mutant and with mutant 30. It was not
added to the bench, since it does not show the mutant.

Mutants 95 and 107 are the earlier 97 and 109, and the reasons given for
those still hold. ume_tile_align.sv and ume_tile_intake.sv are unchanged since
commit 0813208. Reading the row from the fire ports moves read_enable a cycle
earlier, and staged and free_q both follow it, so the argument for 109 is
unchanged. Both mutants pass the workload run with the strict reverse.

`signoff run signoff/ume_tile.toml --only mutants,bench -j 3` with the changed
workload run, on the tile views of the build of commit 18f4fca
(runs/latency-9-build.rst), passed both checks (290 s for the mutants) and
caught mutant 94. Its survivors are 20, 29, 30, 95, 105 and 107.

Not run: any gate-level netlist with the scratch cases. The netlist bench runs above were
built with an earlier wording of the testbench comment, and the code was the
same. The scratch cases for 20, 29, 95, 105 and 107 were not written, since
none of them can show the mutant at the block edge by the reasons above.
