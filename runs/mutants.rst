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

Tile survivors without a test yet
---------------------------------

`signoff run signoff/ume_tile.toml --only mutants` (-j 3, 554 s, commit
9d0f87c) meets the run set's bars (43 caught, 2 hung, 2 equivalent, 1 set
aside) but leaves five mutants alive. None has a better test or a run that
shows it unreachable, so each stands here as an open miss:

==========  ==================================  ==================================================
mutant      line                                mutation
==========  ==================================  ==================================================
18 (all)    rtl/ume_tile_pipeline.sv:184        s4_width[1] stuck at 0 in "4'(level) >= s4_width"
24 (all)    rtl/ume_tile_pipeline.sv:258        the tile's reset stuck at 1 for u_pipeline.s3_valid
94, 109     rtl/ume_tile_intake.sv:203          same_row term stuck at 0 in u_intake.intake_direct
97          rtl/ume_tile_align.sv:90            u_align.rst_n stuck at 1 for u_align.aligned_valid
==========  ==================================  ==================================================

What follows was read from the mutated netlist and the RTL and has not been
run or proved:

* 18: the mutated comparison is ANDed with bit 6 of the offset, so it changes
  only a 128-bit field at an odd multiple of 64 bits. A write whose base is not
  a multiple of its width is refused (response code 2, Ergene-UME interface, Register map), so
  no legal access reaches it; the sweep run writes 128-bit fields at offsets 0
  and 128 on every bank.
* 24 and 97: a read already in the pipeline when reset is asserted goes on for
  one or two cycles and has drained after three, within the reset of at least
  four cycles that the interface requires; the top holds fab_out_valid in reset
  over those cycles, so nothing changes at the block edge.
* 109: whenever an older operand for a free row waits in a side register, a
  side register of that row is ready, which already blocks the direct write.
* 94: the mutant sends every operand through a side register, a cycle more
  each. A step of 64 entries on one bank, fired in the reverse of the lane's
  order, might then miss its step time; the workload run has 40 entries a bank
  and does not show it. This case has not been tried.
