Ergene-UME design review
========================

The plan was reviewed twice before design work by readers who had no part in
it and who had only the requirements and the plan. Each finding below gives
the failing case, its severity, the fix (or the reason for none) and the test
or run that covers it. Testbench runs are named by their plusargs (for example
test=staging), and the protocol models by their files under murphi/. The
status column gives the result on the RTL at the commit that last changed this
table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Bank 0 slot 3 is inactive in step 4 and active in step 6 (both parity
       0). If the tile frees rows at step end while u_sched keeps its staged
       bit, step 6 fires on step 4's operand; if u_sched also clears, an early
       step-6 operand is wiped and the bank waits for ever.
     - serious
     - The fabric sends one operand per firing entry and none otherwise; a
       row is freed only by its own fire; no release at step end; setting run
       clears all staged bits; an extra operand is kept and used by the
       entry's next fire of the same parity.
     - murphi/staging.m; test=staging (sparse step, reuse two steps later,
       extra operand, step_done watchdog)
     - passes
   * - DR2
     - Clock 0 rise and clock 1 rise both at rank 5; entry 2 writes D to word
       7 on clock 0, entry 9 reads word 7 on clock 1.
     - serious
     - Superseded by SR3. Equal-rank edges are taken together, so the read
       fires first and returns the old word. The plan's whole-edge order by
       clock number is no longer used.
     - test=ordering, cases (a) and (b), expected values typed from the rule
     - passes
   * - DR3
     - A fixed bank per entry number leaves NUM_PORTS = 160 with banks of 64,
       64, 32 and 0 entries, 64 cycles a step instead of 40.
     - serious
     - The table is a pool in which each entry names its bank; slots are
       derived at run set; at most 64 entries per bank, a 65th refused with
       code 3.
     - test=workload (NUM_PORTS/4 per bank, step_cycles); test=table (64
       entries on one bank, 65 refused)
     - passes
   * - DR4
     - A 32-bit port with base 240 spans two words.
     - moderate
     - The base must be a multiple of the width; a base word that is not is
       refused with code 2.
     - test=table (unaligned base, round trips at every width)
     - passes
   * - DR5
     - Two steps held, run cleared, slot 5's width rewritten and run set
       again: the narrow flag changed under a step in flight.
     - serious
     - Held steps finish after run is cleared; table and base writes and run
       set are refused with code 1 until status shows idle; lanes and edge
       intake are closed during the copy.
     - test=table (the sequence, refusals and bank contents)
     - passes
   * - DR6
     - A core reset after the acknowledge of a status read clears the read
       data; after a control reset a stale acknowledge answers the next
       request.
     - serious
     - Core-side acknowledge and read data are kept through a core reset
       until the synchronized request falls; the control side's synchronized
       acknowledge resets to busy.
     - test=reset_status (core reset swept over 60 offsets); test=reset_control
     - passes
   * - DR7
     - Entry 17 is valid behind a clock gate enabled by its write strobe; a
       core reset never clocks it.
     - serious
     - Every clock gate in front of registers with a reset value is enabled
       during reset.
     - test=reset_core (every entry loaded, reset mid-step, read back, first
       record fires nothing)
     - passes
   * - DR8
     - The scheduler column was too small, and slicing it by bank is
       impossible with a pooled table.
     - serious
     - u_sched is a compact block east of tiles 1 and 2, sized from its first
       synthesis.
     - placement of ume_sched and its utilization check
     - see the run records
   * - DR9
     - The macro pins are on a long edge, not a short one.
     - minor
     - Wording corrected; macros placed R0 or MY with the pin edge facing the
       logic.
     - floorplan check of macro orientation and pin side
     - see the run records
   * - DR10
     - Outputs with a 640 ps budget driven from partition state.
     - moderate
     - Every top output is driven from a register in ume_top and every input
       goes first to one there.
     - placed port timing of ume_top at SS in func mode
     - see the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR1
     - The fabric sends ahead; run is cleared and set again while operands of
       later steps are staged or held in the spine, so they are lost or a
       later step's operand takes an earlier step's row.
     - serious
     - Lanes are closed while run is 0 and the engine idle; setting run
       discards every held operand, including the spine's buffers; the
       fabric sends again from the first record accepted after run is set.
     - murphi/staging.m (run set with operands in flight); test=reset_traffic
     - passes
   * - SR2
     - The parity of the first step after run is set again, or after a core
       reset, was not defined, so fabric and engine can disagree and the bank
       waits for ever.
     - serious
     - The first record accepted after run is set, and after a core reset,
       has parity 0.
     - test=reset_traffic; test=reset_core (core reset after an odd number of
       steps)
     - passes
   * - SR3
     - Entry 3 (clock 5) and entry 7 (clock 2) write one word at equal rank
       4; whole edges by clock number leave entry 3's data, against port-table
       order.
     - serious
     - Key (rank, second edge, write, entry number); the reference model and
       the directed tests follow it.
     - test=ordering, case (d)
     - passes
   * - SR4
     - A control reset during the run copy drops the request; the next
       request receives the copy's acknowledge.
     - serious
     - The core finishes a dropped action without acknowledge and takes the
       next request only after it.
     - test=reset_control (control reset during the copy, new request in the
       first ctl_clk cycle after)
     - passes
   * - SR5
     - 64 entries on a bank fire in the reverse of the lane's slot order; an
       occupied row blocks the lane and steps average 65 cycles (ratio 1.016).
     - serious
     - Four side registers per tile hold operands whose row is busy and let
       later ones pass. From release 1.1 the row is read and released from
       the fire ports, a cycle sooner, and L is 9.
     - test=workload (reverse-order steps, step_cycles 40.00 at 40 entries a
       bank; full-bank steps at 64 entries with the two first-fired entries
       sent last, 64.00); make throughput-reverse (the exact reverse)
     - passes on RTL, 64.00 cycles a step with the exact reverse (64.50 in
       release 1.0, runs/throughput-reverse.rst)

Clock distribution review
-------------------------

The clock distribution was reviewed again after the second pass, by a reader
who had the requirements, the plan and that pass's run records, and who
worked boundary paths through the revised plan at SS and FF. The status
column gives the state of the run named, from the run record of the clock
distribution.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - CR1
     - A median balance target cannot lower the tile's insertion. Balancing
       adds whole buffers, so on the second pass's extraction (278.9 to
       358.4 ps at FF) the groups would end at 326 to 358 ps, 135 ps over the
       200 ps aim.
     - serious
     - Insertion is cut by a shallower tree: gate copies of at most 16
       registers drive them directly, the clock entry is split at the
       staging stacks, and the groups are balanced to the latest natural
       group.
     - tile trial at the tree stage, latency per group at SS and FF
     - 229 to 279 ps at FF at global route (was 329 to 368); the 200 ps aim
       is not reached
   * - CR2
     - The port budgets count from one reference register, so the top's
       port paths get no common-path credit. A fab_in bit with minimum delay 0
       needs about 55 ps of path at FF at a latency of 450 ps, and about 2,800
       hold buffers land in a 79% spine.
     - serious
     - Input capture registers are clocked ahead of their partition and
       output launch registers behind it, in groups of their own; hold cells
       of the platform pad the rest.
     - hold at the top's lane and edge inputs and outputs at SS and FF, and
       the spine's utilization after repair
     - final top of commit 70f634c: 4,465 hold cells (2,243 behind the lane
       inputs, 264 behind the edge record, 1,869 on scan inputs), 78.9%
       utilization, routed clean, hold +11.9 ps at FF in its sign-off run
   * - CR3
     - Every aim and balance of the second pass was set at FF only, and both
       stood 90 to 95 ps from the mean at SS.
     - serious
     - Aims and balances at SS and FF together; the spine's delay chains are
       made of stages that drive a wire, like the tiles' tree stages.
     - port skew and return lane hold at SS, TT and FF on the top's tree stage
     - final top's sign-off run: port registers within 54.3, 43.4 and
       36.9 ps of the mean at SS, TT and FF, and its worst hold at each
       corner (+24.4, +22.3 ps at SS, TT) is on the return lane from
       u_tile1; in flat timing of the final layouts tile 1 to the spine
       holds +9 ps at SS and +6 ps at FF (flat timing runs no TT)
   * - CR4
     - u_sched's scan pins lie about 1 um inside the die's east edge, so its
       scan ports 16 to 19 miss hold by about 10 ps in both modes.
     - minor
     - A delay cell (HB2xp67) at each of those top ports, made in the stitch
       stage.
     - hold on scan_in and scan_out 16 to 19 in func and shift
     - final top, extracted: scan_in 16 to 19 hold +39.6 ps at FF and
       +104.2 ps at SS in func (+44.3 and +108.4 in shift), scan_out 16 to 19
       at least +104.0 ps in both modes

Staging read review
-------------------

The change that reads and frees the staging row from the tile's fire ports,
with the read latency going from 10 to 9, was reviewed after release 1.1 by a
reader who had the requirements, the interface and implementation manuals and
the change. Row reuse a cycle sooner, an operand for the freed row in the next
cycle, forwarding of full and narrow writes, read before write, equal ranks, a
core reset in mid-traffic, the latency of every bank and the reversed full
bank were worked cycle by cycle, and every case held. The findings concern the
six surviving tile mutants and the testbench's own latency. The status column
gives the result of `make sim` and `make macro-models` on the RTL of the
commit that added this table (runs/mutants.rst, Equivalent tile mutants, and
runs/bench-latency-and-macros.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - Bank 0 has one full-read entry and the lane sends operands of steps 0
       to 5 before any record. Rows (0,0) and (1,0) take steps 0 and 1, side
       registers 0 to 3 take steps 2 to 5. Every valid side register's free_q
       equals its row's free state, so the registers of one row become ready
       together and older_q and the same-row term of intake_direct never
       decide (mutants 29 and 107 change no output).
     - minor
     - Both mutants recorded as equivalent with this argument; the RTL is
       not changed to remove them. The invariant and both consequences are
       assertions in ume_tile_intake (free_follows_row, older_never_decides,
       same_row_never_decides).
     - every RTL bench run; each assertion seen to fail on a copy with its
       invariant broken
     - 12 of 12 runs pass with no assertion failing; a free side register
       with an older operand of its row pending (cover point
       free_behind_older) is reached in five runs, 55 times in all
   * - L2
     - Run is set in cycle c, lane_in_ready is 0 from c+2, cfg_clear drops the
       operand taken in c+1, the first config_valid comes in c+5 and the first
       operand after the copy reaches the intake four cycles after the last
       config_valid. config_valid never meets intake_valid or a valid side
       register, so port_free never decides (mutant 30).
     - minor
     - Recorded as equivalent; assertion config_alone in ume_tile_intake; the
       rule is stated in the interface manual, Partition ports.
     - every RTL bench run; config_alone seen to fail on a copy that keeps
       side registers over cfg_clear
     - 12 of 12 runs pass with no assertion failing
   * - L3
     - A full write to word 5 picked in r-3 and a read in r-6, core reset from
       r. With mutant 20 the word is written in r+1 during the reset, with
       mutant 95 the return data loads once while valid is 0. Both neighbours
       are reset and a reset lasts at least 4 cycles, so both registers are 0
       from r+2.
     - minor
     - Recorded as equivalent. Cover points reset_meets_full_write,
       reset_meets_access and reset_meets_result count the case, and the
       reset_traffic run adds eight core resets against full writes and reads
       in flight.
     - test=reset_traffic, whose counts `make sim` prints
     - 9 resets in traffic; full write 15, access 35, result 19
   * - L4
     - A narrow write to word 300 picked in t and a read of it in t+1. Mutant
       105 writes the repeated field in t+4, the read takes the merged word
       through forwarding and the write-back in t+6 restores it. The
       equivalence holds only because the macro model returns the old word
       in a write cycle.
     - minor
     - The term is kept. The record names the dependence, and a test of the
       macro models holds them to read before write.
     - `make macro-models` (in CI)
     - passes on the three models; fails on a copy returning the new word
   * - L5
     - The testbench compared the measured latency with READ_LATENCY from the
       RTL's package, so an RTL whose return path and package grew together
       passed every run.
     - minor
     - The testbench holds L = 9 and D = 4 from the interface manual as its
       own constants and fails a run when any bank measures another latency.
     - every bench run (latency_probe)
     - 9 on every bank in every run; a copy with one more return stage and
       READ_LATENCY 10 fails 12 of 12 runs

Control reset findings
----------------------

Two cases of a control reset in mid-request were worked after release 1.1.
The status column gives the result of `make sim` on the RTL of the commit
that added this table (runs/control-reset-fields.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - A status read is raised and taken at ctl_clk edge E1. ctl_rst_n falls
       before E2, and the requester, reset with the port, lowers reg_req and
       shows a write of 1 to run. The reset acts only at E3 or E4, the request
       is passed on at E2 with the fields seen at E2, and run is set without
       any run write.
     - serious
     - The control side takes the fields at the edge that takes reg_req and
       holds them until the request is released.
     - test=reset_fields (126 cases a run), inside test=reset_control at
       ctl_clk 3.1 ns and alone at 10 and 2.5 ns
     - passes; the control port of release 1.1 fails 9 cases in each run
   * - C2
     - ctl_clk at 0.9 ns against clk at 1.176 ns. A control reset of 4 cycles
       cuts a request late, and the core sees no low period of its request
       before the next one, so the next request receives the dropped one's
       answer, or the core starts a request after its fields were let go.
     - minor
     - Not mended. The interface manual (Resets) gives the guarantees of a
       control reset only for a ctl_clk period above three clk periods, and
       the signed-off periods are 10 ns and 1.176 ns.
     - a probe bench, not kept in the repository, that cuts a request by a
       reset in each of its cycles 1 to 16, held 4 to 6 cycles
     - fails at 0.9 ns (4 failures); passes at 1.2, 3.1, 4 and 10 ns

Protocol models
---------------

The staging model found two rules that the interface manual lacked: u_sched
must take a record that the edge intake has accepted whatever the value of
run, and it must ignore staged reports from cfg_clear to the end of the copy.
Both are now in the interface manual, and the RTL follows them. Their
counterexamples are described in the protocol models section, and each is a
case of the testbench run test=staging.
