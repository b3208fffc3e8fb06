Testbench read latency and the macro model test
===============================================

Every run of the testbench measures the read latency of each bank in
latency_probe. A record is accepted in cycle a with the first entry of every
bank staged, and the bench takes L as the cycle of the return on fab_out<b>
less a and less RECORD_TO_PICK. Until now it compared that figure with
READ_LATENCY from ume_pkg, so an RTL whose return path and package moved
together passed every run. The bench now holds its own constant,
SPECIFIED_READ_LATENCY = 9, the value of L in the Ergene-UME interface
(Parameters, and Timing of the pick), and fails a run when any bank measures
another figure. The wait in issue_alone, which lets every read of a lone step
return after its step_done, uses the same constant. Nothing in tb/ still
refers to READ_LATENCY, and rtl/ is unchanged. D was at first still taken
from the package (RECORD_TO_PICK), since the bench cannot see the pick
itself; the section Pick delay from the interface below changes that.

A return path one cycle longer
------------------------------

A scratch copy of the repository was made outside it, with one more register
stage between the tile output register of ume_tile_align and lane_out (tag,
data and valid, the valid with its reset) and READ_LATENCY raised to 10 in
ume_pkg. `make sim BENCH_JOBS=2` was run in the copy, first with the bench as
committed and then with the new tb/ume_tb.sv.

================  ==============  ======================  =========================
bench             runs passed     read latency measured   failures per run
================  ==============  ======================  =========================
as committed      12 of 12        10 on all four banks    none
new               0 of 12         10 on all four banks    4, or 8 in the three
                                                          reset runs that probe twice
================  ==============  ======================  =========================

With the committed bench every run ended in BENCH PASS::

  test=workload,ctl_period_ns=2.5          pass     27us simulated   0.63 s wall
      FIGURE read_latency_bank0 10
  test=reset_traffic                       pass     16us simulated   0.31 s wall
      FIGURE read_latency_bank3 10

With the new bench every failure is the latency check, for example::

  test=workload,ctl_period_ns=2.5          FAIL     27us simulated   0.67 s wall
  BENCH FAIL [cycle 981] read latency of bank 0 is 10 cycles, specified 9
  BENCH FAIL [cycle 981] read latency of bank 3 is 10 cycles, specified 9
  BENCH FAIL 4 failures

  test=reset_traffic                       FAIL     16us simulated   0.28 s wall
  BENCH FAIL [cycle 2121] read latency of bank 0 is 10 cycles, specified 9
  BENCH FAIL [cycle 13448] read latency of bank 3 is 10 cycles, specified 9
  BENCH FAIL 8 failures

No data, order or issue_alone check failed in the copy, so the longer path
changed nothing but the latency.

Results on the RTL
------------------

`make sim BENCH_JOBS=2` with the new bench on the unchanged RTL, Verilator
5.046:

========================================  =======  =========  =====================
run                                       verdict  simulated  read latency, banks
========================================  =======  =========  =====================
test=workload,ctl_period_ns=2.5           pass     27 us      9, 9, 9, 9
test=random,seed=1,ctl_period_ns=2.5      pass     24 us      9, 9, 9, 9
test=random,seed=2,ctl_period_ns=2.5      pass     23 us      9, 9, 9, 9
test=random,seed=3,ctl_period_ns=2.5      pass     24 us      9, 9, 9, 9
test=ordering                             pass     88 us      9, 9, 9, 9
test=staging                              pass     29 us      9, 9, 9, 9
test=table                                pass     51 us      9, 9, 9, 9
test=reset_status                         pass     48 us      9, 9, 9, 9
test=reset_control,ctl_period_ns=3.1      pass     17 us      9, 9, 9, 9
test=reset_core,ctl_period_ns=3.1         pass     57 us      9, 9, 9, 9
test=reset_traffic                        pass     16 us      9, 9, 9, 9
test=sweep,ctl_period_ns=2.5              pass     114 us     9, 9, 9, 9
========================================  =======  =========  =====================

The workload run gave step_cycles 40.00 and full_bank_step_cycles 64.00, as
before. The sign-off command's own bench check on the same tree
(`signoff run signoff/ume_top.toml --only design,bench`) passed::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 78 s
  figures: ... bench_read_latency_bank0=9 bench_read_latency_bank1=9 bench_read_latency_bank2=9 bench_read_latency_bank3=9

Macro model test
----------------

The design uses three macro models: fakeram_256x64 (the bank SRAM),
fakeram7_256x32 (the base and width SRAM) and fakeregfile_128x64 (the staging
register file). The equivalence of tile mutant 105 rests on the bank SRAM
returning the old word in a write cycle, and no test held the models to that.
`make macro-models` builds tests/macros/ume_macro_models_tb.sv with Verilator
and runs it against a reference array. Both single-port RAMs take the same
inputs and are checked on every cycle.

========================  ===========================================================
model                     checks
========================  ===========================================================
both RAMs                 fill and read back of every address, a write cycle returns
                          the old word, back-to-back writes to one address, a write
                          to each one-hot address followed by a read of all 256,
                          walking one and walking zero on the data, no write and a
                          held output while ce_in is low, 4,000 random cycles
fakeregfile_128x64        fill and read back of every row, a read and a write of one
                          row in the same cycle return the old row, each mask bit
                          alone and an empty mask, random masks, a write to each
                          one-hot row followed by a read of all 128, no write while
                          wen_in is low and a held output while ren_in is low, 4,000
                          random cycles, and each port clocked alone (a write edge
                          loads no output, a read edge writes nothing)
========================  ===========================================================

It ends with MACRO MODELS PASS or with MACRO MODELS FAIL and a non-zero exit,
and the make target fails on either a non-zero exit or a missing verdict. On
the models in models/ it passed in 4.8 s of wall time, build included::

  MACRO MODELS PASS fakeram_256x64 and fakeram7_256x32 15608 checks, fakeregfile_128x64 6089 checks

A scratch copy with fakeram_256x64 changed to return the new word in a write
cycle (rd_out <= we_in ? wd_in : memory[addr_in]) failed::

  MACRO FAIL fakeram_256x64 write returns old word: address 0 gave 29d79b385524f365, expected d62864c7aadb0c9a
  MACRO FAIL fakeram_256x64 write returns old word: address 1 gave 1b6a241d9ec1c8bc, expected e495dbe2613e3743
  MACRO MODELS FAIL 2730 of 21697 checks
  MACRO MODELS FAIL: exit 1, see build/macros/run.log

The same change to fakeram7_256x32 failed with "MACRO FAIL fakeram7_256x32
write returns old word", and a fakeregfile_128x64 that returns the merged row
to a read of the row being written failed with 798 of 21697 checks ("MACRO
FAIL fakeregfile_128x64 write returns old row"). CI runs the test in `make
test`, after `signoff lock`.

Not run
-------

The latency change was shown on RTL only. No gate-level run, coverage or
mutant run was made with the new bench, the bench was not run at ume_tile or
ume_sched through the sign-off command, and `make test` was not run as a
whole. The clock-gate cell model (ICGx1_ASAP7_75t_L) is a standard cell and
is not in the macro model test. The register file was not run with its two
clocks toggling at once at different frequencies.

Pick delay from the interface
-----------------------------

latency_probe takes L as the cycle of the return less the cycle in which the
record was accepted and less D. After the change above, D was still
RECORD_TO_PICK from ume_pkg, so an RTL whose pick moved together with its
package would have shifted the measured L. The bench now holds its own
SPECIFIED_RECORD_TO_PICK = 4, the value of D in the Ergene-UME interface
(Parameters, and Timing of the pick), beside SPECIFIED_READ_LATENCY, and
nothing in tb/ refers to RECORD_TO_PICK. On the unchanged RTL every run
measures 9 cycles on all four banks (see the results below). No RTL with
another D was built, so the failure of such an RTL is argued and not shown.

Core resets against full writes and reads in flight
---------------------------------------------------

Three cover points in the tile count the cycles in which a tile reset starts
while an access is in the staging register (reset_meets_access in
ume_tile_pipeline), while a full write is there (reset_meets_full_write), or
while read data is at the alignment (reset_meets_result in ume_tile_align).
They mark the case behind mutants 20 and 95 (Surviving mutants, Equivalent tile
mutants), a full write picked about 3 cycles and a read about 6 cycles before the
reset starts. The reset_traffic run had one core reset in mid-traffic, on a
table whose only full write was entry 7, and never reached the full-write
point.

The run now goes on after that reset with eight more. Their table has one
entry per clock (0 to 7) on every bank, and full writes and reads take turns
in fire order. Even banks start on a read and odd banks on a write. Reads use
width codes 0 to 8, and every write is full. With clocks 0 to 7 at ranks 0 to
7 each bank picks in every cycle, so at a reset two tiles normally hold a full
write in the staging register, each with a read picked three cycles before
it.

Each of the eight rounds loads the table and base words, sets run and issues
10 steps, in fire order or (every fourth round) shuffled. The core reset
starts 0, 7, 3, 12, 5, 10, 1 or 8 cycles after the third step_done and lasts
4, 5 or 6 cycles. After each reset the bench checks:

* status, read in the first cycle after the reset, is 00000001;
* control, errors, step count and two entry words match the reference model;
* every return of the next round matches the reference model, which clears
  its known bits at a core reset, so that a word written before the reset is
  not checked until it is written again (Ergene-UME interface, Resets).

After the last reset eight steps run to the end, step count and status are
read, and the latency probe runs as before. The run prints the number of
core resets in traffic, the first one included::

  FIGURE core_resets_in_traffic 9

The counts are sums over the four tiles. A reset adds at most one to each
point in each tile, because the stage valid bits are clear from its second
cycle.

======================  ============  ===========
reset_traffic run       before        after
======================  ============  ===========
core resets in traffic  1             9
reset_meets_access      3             35
reset_meets_full_write  0             15
reset_meets_result      3             19
simulated               16 us         94 us
wall time               0.19 s        1.27 s
======================  ============  ===========

Results with both changes
~~~~~~~~~~~~~~~~~~~~~~~~~

`make sim BENCH_JOBS=2` on the unchanged RTL, Verilator 5.046. Every run
measured a read latency of 9 on all four banks, and the workload run gave
step_cycles 40.00 and full_bank_step_cycles 64.00. The cover points stayed at
0 in the runs not listed with counts.

========================================  =======  =========  =========  ====================
run                                       verdict  simulated  wall       access, full write,
                                                                         result
========================================  =======  =========  =========  ====================
test=workload,ctl_period_ns=2.5           pass     27 us      0.67 s     0, 0, 0
test=random,seed=1,ctl_period_ns=2.5      pass     24 us      0.41 s     0, 0, 0
test=random,seed=2,ctl_period_ns=2.5      pass     23 us      0.55 s     0, 0, 0
test=random,seed=3,ctl_period_ns=2.5      pass     24 us      0.55 s     0, 0, 0
test=ordering                             pass     88 us      1.42 s     0, 0, 0
test=staging                              pass     29 us      0.40 s     0, 0, 0
test=table                                pass     51 us      0.89 s     0, 0, 0
test=reset_status                         pass     48 us      0.72 s     0, 0, 0
test=reset_control,ctl_period_ns=3.1      pass     17 us      0.29 s     0, 0, 0
test=reset_core,ctl_period_ns=3.1         pass     57 us      0.95 s     10, 1, 10
test=reset_traffic                        pass     94 us      1.27 s     35, 15, 19
test=sweep,ctl_period_ns=2.5              pass     114 us     2.65 s     0, 0, 0
========================================  =======  =========  =========  ====================

The sign-off command's bench check on the same tree (`signoff run
signoff/ume_top.toml --only design,bench`, on two cores) passed, and its
twelve runs took 16.2 s of wall time together::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 89 s
  figures: ... bench_read_latency_bank0=9 bench_read_latency_bank1=9 bench_read_latency_bank2=9 bench_read_latency_bank3=9 bench_core_resets_in_traffic=9

Both changes were run on RTL only. No gate-level, coverage or mutant run was
made with the changed bench, so mutants 20 and 95 were not run against the new
resets.
