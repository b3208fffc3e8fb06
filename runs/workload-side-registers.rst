Workload stall behind the side registers
========================================

The first full testbench run on the complete RTL failed its throughput check
in the workload run, on the second slot-order step after each block of
reverse-order steps::

  BENCH FAIL [cycle 25045] workload step 33 after run set took 128 cycles (step_done in cycles 19622 and 19750), expected 64
  BENCH FAIL [cycle 25045] workload step 49 after run set took 128 cycles (step_done in cycles 20710 and 20838), expected 64
  FIGURE step_cycles 67.44

A trace of bank 0 showed that u_sched never saw the staged report of slot 4,
parity 1, although the fabric had sent that operand 67 cycles before the step
began. The operand had reached tile 0 while its row was still held by step 31
and had gone to side register 2, which became ready two cycles later. The
lane then streamed one operand a cycle through side registers 0 and 1, and
the write port served the lowest-numbered ready register first, so register 2
waited until the lane paused, 130 cycles later.

The write port now serves the oldest ready side register. Each side register
records which others were loaded before it, and a ready register writes only
when no earlier one is ready. In the same round u_sched was changed to take a
record from the edge intake whatever the value of run, because the staging
model showed that a record accepted in the cycle after run was cleared was
otherwise never fired and kept the engine from becoming idle.

=====================  ================  ===========
run (NUM_PORTS 256)    step_cycles       verdict
=====================  ================  ===========
before                 67.44             FAIL
after                  64.00             pass
=====================  ================  ===========

The other ten runs passed before and after. The stall shows only when a row
frees late and the lane keeps streaming, which no run before the
reverse-order blocks of the workload exercised.
