Protocol models
===============

The staging and step protocol and the bank pipeline are checked with two
Murphi models, murphi/staging.m and murphi/pipeline.m, in the explicit-state
checker rumur (Debian package rumur). ``make model`` generates the verifier
of each model, compiles it with ``cc -O2 -mcx16`` and runs it with two threads
in build/murphi/. The target fails when a model reports an error, a deadlock,
a violated liveness property or a cover that is never hit, or when it runs
longer than 300 s. It is not part of CI.

Staging and step protocol
-------------------------

The model holds one bank with two port-table entries, the clock-event unit,
the fabric with one operand lane, and the parts of ume_top, u_sched and the
tile that carry records and operands.

==================  ============================================================
part                state
==================  ============================================================
clock-event unit    the compiled steps, the next record to offer, the next
                    step_done expected
fabric              the next operand to send, in step order
ume_top             the edge intake register (one record) and the spine buffer
                    of the lane (one operand)
u_sched             run, copy busy, two held records with their parity and pick
                    position, the next parity, a staged bit per entry and parity
tile                four staging rows (parity, slot), each free or holding one
                    operand, and the side register
==================  ============================================================

The partition ports are message channels, each a FIFO of depth 4. A receiver
raises an error on any message kind that it does not expect in its state.

==========  =============================  =====================
message     from, to                       port
==========  =============================  =====================
Operand     fabric, tile                   fab_in, lane_in\_
Staged      tile, u_sched                  staged\_
Fire        u_sched, tile                  fire\_
Discard     u_sched, tile                  cfg_clear
StepDone    u_sched, clock-event unit      step_done
==========  =============================  =====================

Each operand carries the number of its step as its data, and a fire carries
the step of its record, so the tile can check that the row it reads holds the
operand of that step.

The first run accepts up to three records, so that parity 0 is used by two
steps. Run can be cleared once, at any point, and after the engine is idle it
is set again for a second run of up to two records. Each record makes any
subset of the two entries active, and when both are active either may come
first in key order. The fabric sends the operands of a step in either order
and at any time before or after its record. Up to three records are held:
one in the intake register and two in u_sched.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - check
     - where
   * - a fire reads a busy row that holds the operand of its own step
     - tile, on Fire
   * - fires follow the accepted records, steps in record order and entries
       in key order
     - tile, on Fire
   * - no operand is used twice, and every operand of an accepted step is
       fired
     - tile, on Fire, and the final state
   * - an operand discarded by run set belongs to a step whose record was not
       accepted
     - tile, on Discard, and ume_top, on run set
   * - step_done comes in record order with the parity that the fabric used
     - clock-event unit
   * - no staged report for a row that is already staged
     - u_sched
   * - no state without a successor except the final one
     - rumur, deadlock
   * - from every state all steps can still finish
     - rumur, liveness

Covers, each of which must be hit: the side register full with the lane
waiting on a busy row, an operand staged before its record, a held operand
discarded by run set, a staged report in flight at run set, and the last step
of the second run done.

The model leaves out the ordering key itself (each record states which entry
comes first, and the key is tested by the testbench), all timing (the
latencies D and L, one pick per cycle and the narrow-write bubble), the base
and width words of the copy, core reset, the control port, the read return
and the other banks.

The tile has one side register instead of four. With three records per run
at most two operands wait for a row, so with two or more registers the lane
never waits on a full side store. A run with two registers hit every cover
except that one.

The rule that an operand waiting for a row is written before any later
operand for the same row can only matter with five steps on one row. It was
checked in a separate run with a first run of five records in which only
entry 0 can be active.

The writer had to decide the following, and the RTL must follow it:

* u_sched takes a record out of the intake register whatever the value of
  run, because the record was accepted at the block edge and must be fired.
* Idle means that no record is in the intake register or in u_sched and that
  no fire is in flight to the tile.
* When run is set, the clock-event unit and the fabric drop every record and
  operand that they have not yet transferred and restart at parity 0. The
  fabric may therefore lower fab_in<b>_valid without a transfer while run is
  0 and the engine is idle.
* u_sched ignores staged\_ while the copy runs. The copy ends only after the
  tile has taken cfg_clear and every report written before it has arrived,
  so the copy must last longer than the report latency.
* The tile writes one row per message and reports every write. It writes a
  side operand only when no older side operand waits for the same row.

Bank pipeline
-------------

The model follows one bank pipeline cycle by cycle from the SRAM pins (f+4) to
lane_out (f+8). The bank holds two words of two one-bit parts, as a register
array in which a read in a cycle sees the contents from before that cycle's
write. In every cycle the scheduler picks nothing, a read of either word, a
narrow write of one part or a full write of the whole word, with any data. It
picks nothing in the cycle two after a narrow write.

====================  =======  ==============================================
register              cycle    holds
====================  =======  ==============================================
SRAM pins             f+4      the access. A full write is written and a read
                               or narrow write samples the word at the end of
                               the cycle
SRAM output           f+5      the access and the word read
merge                 f+6      the access. Forwarding select, merge, and the
                               narrow write-back at the end of the cycle
forwarding            f+7      the merged word of a narrow write
alignment             f+7      the read word, checked as it goes to lane_out
====================  =======  ==============================================

A read or narrow write in f+6 takes the forwarding register in place of its
SRAM data when that register holds a narrow write to the same word, which is
the case only for the access picked one cycle after that write. A narrow
write-back is cancelled when the access picked one cycle after it is a full
write of the same word. There are no other stalls or bypasses.

The model checks that every read returns the word as written by all earlier
picks, that the SRAM holds those words whenever no access is in the pipeline,
and that no write-back lands in a cycle in which an access is at the SRAM
pins. The reference words are updated in pick order when each access is
picked. Covers: a read forwarded from a narrow write, two narrow writes to
one word merged back to back, and a cancelled write-back.

Stages f to f+3 carry each pick unchanged and read nothing that another
access writes, so the model starts at the SRAM pins. A pick in cycle t reaches
them in t+5, so the relative timing of the accesses is unchanged. A read
returns the whole word, so the fine shift and the width mask of f+7 are left
out. The SRAM starts at zero.

The forwarding register is loaded only by a narrow write and is valid only
in the next cycle. This is the writer's reading of the stage plan.

Results
-------

Times are as reported by the verifier with two threads. Most of the staging
time is the liveness proof, and exploring the states alone takes about 24 s.
The two further staging runs are those described above, one with two side
registers and without the cover of a full side store, and one with a first
run of five records in which only entry 0 can be active.

==============================  ==========  ===========  =====  ========
model                           states      rules fired  time   result
==============================  ==========  ===========  =====  ========
staging                         5,524,536   16,216,850   121 s  no error
pipeline                        101,508     1,079,052    1 s    no error
staging, two side registers     5,553,392   16,335,610   127 s  no error
staging, five records, entry 0  89,276      308,549      1 s    no error
==============================  ==========  ===========  =====  ========

Neither model found a fault in the ordering and staging rules of the
interface or in the stage plan of the tile. The rules listed above as the
writer's decisions are needed in addition.

Counterexamples
---------------

Each row is a variant of a model with one rule removed or changed, run once
to show that the checks can fail. The variants are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - variant
     - counterexample
     - error, and the rule that fixes it
   * - u_sched takes staged\_ while the copy runs
     - Steps 0 and 1 have no active entry and step 2 has both. The fabric
       sends the operand of step 2 for entry 0 before any record, and the
       tile writes row (0, 0). Run is cleared and set again with nothing held
       while the report is still on staged\_. u_sched clears its staged bits
       and then takes the report, while cfg_clear empties the row. The first
       operand of the second run for entry 0 is written into that row.
     - staged report for a row already staged. u_sched ignores staged\_
       while the copy runs.
   * - u_sched takes a record only while run is 1
     - The record of step 0 is accepted into the intake register, and run is
       cleared before u_sched takes it. The step is never fired.
     - deadlock. u_sched takes accepted records whatever the value of run.
   * - same variant, deadlock detection off
     - As above.
     - liveness "every step done" violated.
   * - lanes open during the copy
     - Run is set with nothing held. During the copy the fabric sends the
       operand of step 4 for entry 1, and the tile writes it before it takes
       cfg_clear, which discards it. The bank waits for it.
     - deadlock. Lanes take no operand during the copy.
   * - staged bits kept when run is set
     - An operand sent for a step whose record is never accepted stays
       staged after run is set, and the same row is reported again in the
       second run.
     - staged report for a row already staged. Setting run clears every
       staged bit.
   * - parity not restarted when run is set
     - The first run accepts three records. u_sched gives the first record
       of the second run parity 1, and the fabric uses parity 0.
     - record held with the wrong parity. The first record after run is set
       has parity 0.
   * - lane operand written into a busy row
     - The operand of step 2 is written over that of step 0 in row (0, 1).
     - staged report for a row already staged. An operand is written only
       into a free row.
   * - pick skips an entry that is not staged
     - The second entry in key order is picked while the first waits for its
       operand.
     - fire out of key order. The bank waits for the operand.
   * - lane operand passes a waiting side operand for the same row (five
       records, entry 0 only)
     - Steps 1 and 3 are empty. Step 0 holds row (0, 0), the operand of
       step 2 waits in the side register and that of step 4 is on the lane.
       When step 0 fires, the operand of step 4 takes the row, and the fire
       of step 2 reads it.
     - fire took the operand of another step. An operand waiting for a row
       is written before any later operand for the same row.
   * - no bubble after a narrow write
     - A narrow write of word 0 is picked in t and reads of word 0 in t+1 and
       t+2. The write-back of t lands in the SRAM cycle of t+2.
     - write-back in a cycle that an access uses. No pick in t+2.
   * - no forwarding
     - Narrow writes of word 0, part 0 and then part 1, are picked in
       consecutive cycles. The second merges into the word read before the
       first write-back, so the first write is lost.
     - SRAM invariant. A narrow write takes the forwarded merged word.
   * - no forwarding to reads
     - A read of word 0 picked one cycle after a narrow write of word 0
       returns the old part.
     - read returned a stale word. A read takes the forwarded merged word.
   * - write-back not cancelled
     - A narrow write of word 0 in t and a full write of word 0 in t+1. The
       narrow write-back lands after the full write and replaces it.
     - SRAM invariant. The full write cancels the write-back.
   * - forwarding register held until the next narrow write
     - A narrow write of word 0 in t+1 is followed by a full write of word 0
       in t+2 and a narrow write of word 0 in t+4, which merges into the
       stale forwarded word.
     - SRAM invariant. The forwarding register is valid for one cycle.
