Ergene-UME implementation plan
==============================

Ergene-UME is the user-memory engine of the emulator compute chip. It holds
64 KB of user memory in four banks of 512 words of 256 bits and serves up to
NUM_PORTS compiled memory ports on 16 emulated clocks. Once per emulation step
the clock-event unit sends an edge record. Every bank then fires its active
ports in a fixed order, one per cycle, and read data returns to the fabric a
fixed number of cycles after each pick. The block is built in ASAP7 at
850 MHz at the SS corner (0.63 V, 100 C) and is hardened in three levels.

The ports, registers and every outcome that can be seen at them are given in
the Ergene-UME interface manual. This document gives the structure behind
them, the pipeline, the clocking and the floorplan, with the sizes and margins
derived.

Levels
------

===========  ===========================  =========  ==============================================  =======
level        instances                    planned    contents                                        cells
===========  ===========================  =========  ==============================================  =======
ume_top      1                            own logic  edge intake, control port, fabric spine,         12,000
                                                     reset synchronizers
ume_sched    u_sched                      partition  port table, four pick engines, staged bits,      19,000
                                                     base and width SRAM, run and copy
ume_tile     u_tile0 to u_tile3           partition  lane intake and staging, bank, read-modify-      21,000
                                                     write, forwarding, read alignment               each
===========  ===========================  =========  ==============================================  =======

Bank b is served by u_tile<b> and by pick engine b in u_sched. The four tiles
are one hardened design placed four times, so their pipelines and latencies
are identical by construction. NUM_PORTS is a constant of the package ume_pkg,
which every level reads, because a hardened partition is instantiated without
parameter overrides. It is set to 160, the size that brings the synthesized
total nearest 115,000 cells (114,985); the derivation is in the run record on
the port-table size. Measured sizes differ from the estimates above: the
scheduler synthesizes to about 52,000 cells and a tile to about 13,600, so
the scheduler's outline is derived from its own area in the floorplan
manual.

Clocks, resets and modes
------------------------

========  ==========  ======================  ==========================================
clock     period      relation                domain
========  ==========  ======================  ==========================================
clk       1.176 ns    core                    everything but the control port front end
ctl_clk   10 ns       asynchronous to clk     control handshake and its synchronizers
========  ==========  ======================  ==========================================

Each domain has its own active-low reset input (rst_n for clk, ctl_rst_n for
ctl_clk). Each is synchronized in ume_top by two flops and then used as a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
The synchronized core reset is registered once more for each partition
instance, so that the copy can be placed beside the partition's reset pin,
and the partition uses it directly on its synchronous reset inputs.

The only crossings are the control request (ctl_clk to clk) and acknowledge
(clk to ctl_clk), each through a two-flop synchronizer, with the address,
write data and read data held stable while they cross, and the two reset
synchronizers.

There are two modes. In func, clk runs at 1.176 ns and ctl_clk at 10 ns. In
shift, scan_en is 1, both clocks run at 10 ns and every flop shifts. Every flop
is a scan flop. A chain never mixes clocks, and the chains of one partition
are equal in length within one flop. Clock gates are ICG cells behind the
wrapper ume_clock_gate, with the test enable driven by scan_en. Every clock
gate in front of registers with a reset value is enabled while the
synchronized reset is asserted, so that the reset reaches them.

Timing is signed off with 35 ps setup and 10 ps hold uncertainty, 5% OCV on
cells and nets, 10% on the SRAM macros (typical view only), at the slow corner
SS with maximum RC and the fast corner FF with minimum RC, in both modes.

Ordering
--------

Each active entry of a step has the key (rank, second edge, write, entry
number), as defined in the interface manual (Ordering rule), and every bank
fires its entries in increasing key. Equal ranks mean that the edges happen
together. Their reads therefore see the word from before any of their writes,
and their writes take effect in port-table order, so that the highest entry
wins on a shared word. A clock whose rise and fall are both active has one
rank, and its fall is taken as a later edge at the same rank, because it
follows its own rise in time.

The plan first fired equal-rank edges whole, one after another in clock
number. That order kept reads before writes within one edge, but let the
clock numbering, which the requirements do not order, decide which of two
equal-rank writes to one word remains. The key above keeps port-table order
for all writes of a rank and reads before writes for all its edges, which is
the reading of "equal ranks keep table order" that holds for every table.

Pick engine
-----------

u_sched holds the port table (valid, clock, edge, bank, write) and the
derived slot and narrow flag of every entry in flops, and the base and width
words in one 256x32 SRAM. When a record is taken, the key of every entry is
formed from its clock's rank and edges, the entries whose edge is active are
marked, and each bank's set of present keys is formed. Each pick engine then
fires, every cycle, the lowest-numbered entry of its bank whose key is the
current key and whose operand is staged for the step's parity, and moves to
the next present key when the current one is exhausted. If that entry's
operand is not staged the engine waits, because skipping it would break the
order. After a narrow write picked in cycle t the engine picks nothing in
cycle t+2, so that the tile's write-back takes that cycle of the bank.

The pick loop is the critical path of u_sched. It holds only a NUM_PORTS-bit
find-first over the current key's match set, the exhaustion test, the staged
qualification and the update of the match set. The match set of the next
present key is formed one cycle ahead from a registered next key, so that the
key compare is not in the loop.

u_sched holds two records, the step being fired and the next. A bank that
finishes a step picks the next step's first entry in the following cycle, so
back-to-back steps in which every bank has 64 active entries take 64 cycles
each. Banks are independent, so a bank may run one step ahead of another.

Staging
-------

The fabric sends each operand on its bank's lane as slot, step parity,
address and data. The parity selects one of two staging copies, so the
staging address is (parity, slot) over 128 rows. Each tile keeps a staged bit
per row. An operand is written only into a free row, and a row is freed only
when the fire of its entry has read it. There is no release at the end of a
step, because one parity bit cannot tell a late operand of step s from an
early one of step s+2. u_sched keeps a staged bit per entry and parity, set
by the tile's report of each row write and cleared from its fire register in
the cycle in which the tile releases the row, so a report of the row's next
operand always comes after the clear.

A lane carries operands in step order but within a step in slot order or any
other, while the bank fires them in key order. An operand for step s+2 can
therefore find its row still held by step s, while later operands of s+2
could already be written. Each tile holds such an operand in one of four side
registers and lets later operands pass it. Without them, a bank of 64 entries
whose fire order is the reverse of the lane's order blocks its lane until
its last pick of step s, writes the 64 operands of step s+2 from cycle 66 of
step s on, and misses the start of step s+2 by one cycle on every second
step, which gives 1.016 against the throughput limit of 1.0. With four side
registers the lane is blocked at most until the fifth operand's row is free,
but in the steady state the lane moves one operand a cycle, as the write
port does, so every cycle in which no held operand has a free row is lost for
good. The rows of step s+2's first operands are freed by step s's last picks.
The tile therefore reads a row straight from its fire ports, in the cycle
after the pick, and the row takes its next operand from the cycle after that.
An operand written in cycle w is reported in w+1 and can be picked from w+2.
With the row freed a cycle later, as first built, a lane that sent every step
of a full bank in the exact reverse of its fire order lost one cycle on every
second step (64.50 cycles a step). The side registers are served oldest first,
because a fixed priority let the stream of new operands starve one that had
waited for its row. The testbench's workload run, with blocks of
reverse-order steps, measured 64.00 cycles a step at 64 entries a bank and
40.00 at 40, and make throughput-reverse measured 64.00 with the exact
reverse.

Setting run discards every operand held in the engine (staged rows, side
registers and the spine's operand buffers), and the first record accepted
after it has parity 0. The lanes take no operand while run is 0 and the
engine is idle, so that no operand for a step that was never accepted can
enter and take a row. The fabric starts again with the operands of the first
record accepted after run is set. The same holds after a core reset.

Base and width copy
-------------------

One single-port 256x32 SRAM gives one word per cycle, while the four banks
fire four ports per cycle, so the base and width cannot be read at fire time.
When run is set, u_sched walks the table, reads each valid entry's word,
derives its slot and narrow flag, and copies the word over the configuration
bus into the spare bits of both staging rows of its slot in its bank's tile
(five 64-bit words per row hold the 273 operand bits, and 21 of the 47 spare
bits hold the base and width code), using the register file's bit write mask.
The copy shares the staging write port with the lane, so lanes and edge
intake are stopped until it ends. The walk takes three cycles per valid entry
(the SRAM read and one configuration write for each parity) and two per
invalid one, so a full table of 160 entries takes about 480 cycles (0.57 us).
It stops at the 65th valid entry of a bank and refuses the run.

Tile pipeline
-------------

A pick in cycle t is registered by u_sched and is on the tile's fire_ ports
in cycle t+1.

=====  ==============================================================  ==================
cycle  stage                                                           place
=====  ==============================================================  ==================
t      pick and match-set update                                       u_sched
t+1    staging read from the fire ports, row released, fire register  tile east edge to
                                                                       west end
t+2    staging read data into the staging register                     tile west end
t+3    effective address                                               datapath band
t+4    bank SRAM access, full write, write-data shift and width mask   SRAM columns
t+5    SRAM output register                                            pin channels
t+6    forwarding, merge and narrow write-back, coarse shift           pin channels
t+7    fine shift and width mask, tile output register                 datapath band
t+8    return register                                                 ume_top spine
t+9    read data on fab_out                                            block edge
=====  ==============================================================  ==================

The read latency L is therefore 9 cycles, within the limit of 12, and the
same for all banks. Three cycles are left in reserve. The SRAM output is
registered before the merge and the alignment, because the macro's
clock-to-output takes 218 ps of the 1.176 ns cycle before derating.

Releases up to 1.0 read the staging row from the tile's fire register, in
t+2, and had L = 10. The row is now read from the fire ports instead, so that
it takes its next operand a cycle sooner (Staging), and every later stage
moves up a cycle with it. The fabric's compiler must take the new L.

A narrow write reads the word in cycle t+4, merges the write data in t+6
and writes the merged word back in t+6, which is the SRAM cycle of a pick in
t+2 that the pick engine leaves empty. Between the read and the write-back
one more access (picked in t+1) reaches the SRAM, before the write-back. If it
touches the same word, a read or a narrow write takes the merged word by
forwarding, and a full write cancels the pending write-back, because its own
write reached the SRAM one cycle earlier. An access picked in t+3 or later
reads the SRAM after the write-back.

Control port
------------

The control side (ctl_clk) registers the request at the block edge and
passes it to the core side only after it has seen the core's acknowledge at
0. Address, write enable and write data are taken into control-side
registers at the edge that registers the request, and held while it
crosses. The core side (clk) starts the action when the synchronized request
rises, forwards it to u_sched, holds the answer in its read-data register and
raises its acknowledge. The control side captures the
read data when the synchronized acknowledge rises and then raises reg_ack.

The core-side acknowledge and read data are kept through a core reset until
the synchronized request falls, and the request synchronizer on clk is not
reset, so that a reset cannot deliver a cleared or changing value. The control
side's synchronized acknowledge resets to busy, so that after a control reset
no request starts until the acknowledge has been seen at 0. If the request
falls while the core is still performing it (a control reset dropped it), the
core finishes the action, does not acknowledge it, and takes the next request
only after it. Without that rule a status read sent after a control reset
during the run copy would receive the copy's acknowledge and its data.

Reset of one domain
-------------------

A core reset alone clears all core-domain state except the control handshake
registers named above. SRAM contents are kept but not trusted, so software
must reload the table and set run again. While the reset lasts, edge_ready,
every fab_in ready, every fab_out valid and step_done are 0, and control
requests wait without acknowledge. A control reset alone clears the control
side and drops an unacknowledged request cleanly, while steps continue. The
fabric restarts its step parity at 0 after a core reset, as after run is set.

Floorplan
---------

The tiles are stacked as four horizontal slabs, bank 0 in the south, each
reaching the spine strip along the west edge, so every lane enters its own
tile directly from the spine and no fabric bit crosses another partition.
u_sched sits east, level with tiles 1 and 2, because every pick engine works
over the whole table. The outline, macro placement, pins and the power grid
are given with their derivation in the Ergene-UME floorplan manual.

The outline is fixed with the RTL. Each partition's core area is the cell area
of its scan netlist plus its macro area, divided by the 56% starting
utilization, and its height is set by the stack of tiles:

=========  ==========  ==========  ==============  =============  ===========
partition  cells um2   macros um2  area / 0.56     core (um)      utilization
=========  ==========  ==========  ==============  =============  ===========
ume_tile   2,387.9     7,022.4     16,804          240.1 x 70.2   55.8%
ume_sched  7,234.4     351.1       13,545          93.4 x 145.3   55.9%
=========  ==========  ==========  ==============  =============  ===========

The tile height of 70.2 um holds a bank SRAM (42.0) above a 28.2 um datapath
band, and the scheduler's 145.3 um spans two tiles and the channel between
them. The top is then 355.8 x 305.4 um: the 14 um spine, a tile, a 5 um
channel and the scheduler in width, and four tiles, three channels and the
edge margins in height, an aspect ratio of 1.17.

Power
-----

Partitions carry M1 and M2 rails, M5 straps over the macros and M6 straps,
with their supply pins on M6. The top adds M7 straps that join the
partitions' M6. Static drop is limited to 1.0% of the supply in each
partition and 1.0% at the top, so that the sum stays within the 2% of the
requirements. Macro power for the drop analysis is 2.0 mW per 256x64 SRAM,
1.5 mW per 128x64 register file and 1.0 mW per 256x32 SRAM.

Verification
------------

The reference model (model/) is the executable form of the interface manual:
register map, slot derivation, ordering rule, effective address and data, and
staging outcomes. The self-checking testbench (tb/) drives ume_top at its
ports and compares every return with the model. Its runs and what each
covers are listed in the testbench's own section of the verification record.
Two Murphi models check the staging and step protocol and the bank pipeline
(see the protocol models section).
