Ergene-UME interface
====================

This manual gives what is seen at the ports and registers of the user-memory
engine, at the top level (ume_top) and at the ports of its two hardened
partitions (ume_sched and ume_tile). It is written to be verified from.
Cycles count rising edges of clk. A signal is "in cycle n" when it is stable
between the edges that start and end cycle n, and a transfer on a valid and
ready pair happens in the cycle in which both are 1.

Parameters
----------

============  =======  ==================================================
name          value    meaning
============  =======  ==================================================
NUM_PORTS     160      port-table entries, a multiple of 4 from 160 to 256
BANKS         4        banks, each served by one tile and one pick engine
SLOTS         64       entries that one bank can hold
L             9        read latency, pick to return lane, in cycles (10 up to release 1.0)
D             4        record acceptance to first pick, in cycles
SIDE          4        operands that a tile can hold for busy rows
============  =======  ==================================================

Top-level ports
---------------

=========================  ===  ======  =======  =====================================
port                       dir  width   clock    use
=========================  ===  ======  =======  =====================================
clk                        in   1                core clock, 1.176 ns
rst_n                      in   1       async    core reset, active low
ctl_clk                    in   1                control port clock, 10 ns
ctl_rst_n                  in   1       async    control port reset, active low
edge_valid                 in   1       clk      edge record offered
edge_ready                 out  1       clk      edge record taken
edge_record                in   96      clk      edge record, see below
step_done                  out  1       clk      one-cycle pulse per finished step
reg_req                    in   1       ctl_clk  request, four-phase
reg_ack                    out  1       ctl_clk  acknowledge, four-phase
reg_we                     in   1       ctl_clk  1 for a write
reg_addr                   in   12      ctl_clk  word address
reg_wdata                  in   32      ctl_clk  write data
reg_rdata                  out  32      ctl_clk  read data, or a write's response code
fab_in<b>_valid            in   1       clk      operand offered on lane b (b = 0 to 3)
fab_in<b>_ready            out  1       clk      operand taken
fab_in<b>_data             in   280     clk      operand, see below
fab_out<b>_valid           out  1       clk      read data returned on lane b
fab_out<b>_tag             out  8       clk      entry number of the read
fab_out<b>_data            out  256     clk      read data, aligned and zero-extended
scan_en                    in   1                shift enable
scan_in                    in   24               chain inputs
scan_out                   out  24               chain outputs
=========================  ===  ======  =======  =====================================

Every output is driven by a register in ume_top and every input goes first to
a register in ume_top (an operand or record buffer's head register is loaded
from the port or from the buffer's second entry). The return lanes have no
ready, so the fabric must take every read that is returned. fab_out<b>_tag and
fab_out<b>_data are undefined while fab_out<b>_valid is 0.

edge_ready and every fab_in<b>_ready are registered. They follow the
conditions that open and close them (run, the copy, idle, reset) one cycle
late, and every record or operand accepted at the port is kept, so a record
accepted in the cycle after run was cleared is still fired.

Edge record
~~~~~~~~~~~

For clock c (0 to 15) the record holds bits 6c to 6c+5:

==========  ======================================
bits        field
==========  ======================================
6c          rise active
6c+1        fall active
6c+5:6c+2   rank, 0 to 15
==========  ======================================

Operand
~~~~~~~

==========  ===========  ================================================
bits        field        meaning
==========  ===========  ================================================
255:0       data         write data, low bits used by narrow ports
272:256     address      address in units of the port's width
273         parity       step parity, see Staging
279:274     slot         position of the entry among its bank's entries
==========  ===========  ================================================

A read's operand carries its address. Its data bits are ignored.

Port table
----------

Entry p (0 to NUM_PORTS-1) holds the fields below. Its number is also the tag
on the return lane.

========  =====  ===========================================
field     bits   meaning
========  =====  ===========================================
clock     4      emulated clock, 0 to 15
edge      1      0 rise, 1 fall
bank      2      bank 0 to 3
write     1      0 read, 1 write
valid     1      entry in use
========  =====  ===========================================

Each entry has a base and width word: the base is a bit address within the
bank (17 bits) and the width code w (0 to 8) gives a width of 2^w bits. The
base must be a multiple of the width. An entry whose width is less than 256
bits and which writes is a narrow write.

When run is set, every valid entry is given its slot, its position among the
valid entries of its bank in increasing entry number (0 to 63). The fabric
numbers operands by the same rule.

Ordering rule
-------------

An entry is active in a step when its clock's edge is active in the record.
For each active entry the key is

    (rank of its clock, second edge, write, entry number)

compared in that order, where second edge is 1 for a fall entry of a clock
whose rise is also active in the step, and 0 otherwise, and write is 0 for a
read and 1 for a write. Each bank fires its active entries in increasing key.
So in a step:

* ranks are taken in increasing order;
* at one rank, the first edges of all clocks are taken together, and the fall
  of a clock whose rise is also active comes after them;
* in each such group all reads fire before all writes, so that a read sees
  the word as it was before every write of its group;
* reads, and then writes, fire in increasing entry number, so that of two
  writes to one word in a group the higher entry number wins.

Every access sees every write that came before it in key order, in this step
or an earlier one, from any clock. Steps fire in the order of their records.
Banks are independent, and a bank may start a step before another bank has
finished the previous one.

Effective address and data
--------------------------

For an entry with base B and width code w and an operand with address A, the
bit address is E = (B + (A << w)) mod 2^17. The word is E[16:8] and the
offset is E[7:0].

* A read returns ((word >> offset) & (2^(2^w) - 1)), zero-extended to 256 bits.
* A write of width 256 (w = 8) replaces the word with the operand data.
* A narrow write replaces bits offset to offset + 2^w - 1 of the word with
  bits 0 to 2^w - 1 of the operand data, and keeps the other bits.

Because B is a multiple of the width, a field never crosses a word.

Timing of the pick
------------------

Each bank fires at most one entry per cycle (a pick). After a narrow write is
picked in cycle t, the bank picks nothing in cycle t+2, because the write-back
of the merged word takes that cycle of the bank. A read picked in cycle t is
valid on fab_out<b> in cycle t+L, with the entry number as tag. This latency
is the same for all banks.

A pick needs the entry's operand to be staged. If it is not, the bank waits
for it and picks nothing, because skipping the entry would break the order.

For a record accepted in cycle a when no step is being fired and the first
entry of bank b is staged, bank b picks that entry in cycle a+D. A read of
that entry is therefore returned in cycle a+D+L (cycle a+13). This is how L is
observed at the block edge.

u_sched holds two records, so the first pick of a step comes no earlier than
2 cycles after the step_done pulse of the step two before it. Within that
bound, a bank that finishes a step with the next record accepted at least D
cycles before picks that step's first entry in the next cycle. Back-to-back
steps with N entries on every bank therefore take N cycles each for N of 4 or
more, and two such steps take N + 4 cycles for N below 4. A full table of
NUM_PORTS = 160 entries, 40 on each bank, gives 40 cycles a step.

An operand taken at fab_in<b> in cycle a is picked no earlier than cycle a+4,
and can be picked in cycle a+4 if its row is free and no earlier operand of
the lane waits in a side register. A lane carries one operand a cycle, so when
its order within a step differs from the fire order, a step waits for its
first-fired operands unless the lane has run ahead. The step figures above
hold while each lane runs far enough ahead of the picks for this.

step_done is high for one cycle for every accepted record, in record order,
once every bank has picked every active entry of that step. A step in which no
entry is active still gives its pulse. step_done comes 3 cycles after the last
pick of its step, 5 cycles after the record of a step with no active entry
accepted by an idle engine, and later when an earlier pulse or the two-record
rule holds it back.

Staging
-------

Each tile stores two operands per slot, one for each step parity, so its
staging row is (parity, slot). The first record accepted after run is set has
parity 0 and the parities then alternate. The fabric must restart its own
parity at the same record.

The fabric sends, on lane b, exactly one operand for every entry of bank b
that fires in a step and none for an entry that does not fire. A lane carries
operands in step order, and within a step in any order. It may send operands
for a step before its record is sent.

An operand is written into its row only when the row is free. A row is freed
when the pick of its entry has read it, and at no other time. An operand whose
row is busy waits in one of SIDE side registers of the tile, and operands
behind it may pass it. The lane may wait (ready 0) while SIDE - 1 or more
operands are held in side registers, whatever row the next operand needs. An
operand waiting for a row is written before any later operand for the same
row.

An operand sent for an entry that does not fire stays in its row and is used
by that entry's next fire of the same parity. This is the specified outcome,
not an error. Because the row stays busy, a further operand for that row waits
as above, and if a lane waits on it while the bank waits for an operand behind
it, the bank stops. The fabric must not send such operands.

Setting run discards every operand held in the engine: staged rows, side
registers and the operand buffers of the lanes. The fabric must send again
every operand of the steps whose records are accepted after run is set.

Lanes take operands (fab_in<b>_ready may be 1) only while run is 1 and the
base and width copy is not running, or while run is 0 and held steps are
still being fired. They never take operands during a core reset. While a lane
is closed for these reasons the fabric may withdraw an operand that it offers
(lower fab_in<b>_valid without a transfer), since the operand belongs to a
step that will not be accepted before run is set again.

Register map
------------

The control port addresses 32-bit words. A write that is refused is
acknowledged and not performed. The read data of a write's acknowledge is its
response code.

===========  ======  ================  ========================================================
address      access  name              contents
===========  ======  ================  ========================================================
0x000+p      rw      entry p           port-table entry, fields below
0x100+p      rw      base p            base and width of entry p, fields below
0x200        rw      control           bit 0 run
0x201        r       status            fields below
0x202        rw1c    errors            sticky refusals in bits 11:8, the same bits as in status
0x203        r       step count        steps finished since run was last set
===========  ======  ================  ========================================================

Entry word:

=======  =========  ===============================================================
bits     field      note
=======  =========  ===============================================================
3:0      clock
4        edge       0 rise, 1 fall
6:5      bank
7        write      0 read, 1 write
8        valid
21:16    slot       read only, as derived at the last run set
24       narrow     read only, 1 for a narrow write, as derived at the last run set
=======  =========  ===============================================================

Base word:

=======  ==========  ===================================
bits     field       note
=======  ==========  ===================================
16:0     base        bit address within the bank
27:24    width code  0 to 8
=======  ==========  ===================================

Other bits of both words, and bits 31:1 of control, are ignored when written
and read as 0. The base words are held in an SRAM, whose contents are kept
through a core reset but must be written again after one.

Status:

=======  ============  ================================================
bits     field         meaning
=======  ============  ================================================
0        idle          no record held, no pick or write-back in flight
1        copy busy     base and width copy running
2        run
15:8     errors        sticky refusals, same bits as the errors register
=======  ============  ================================================

Error bits: 8 refused while running or busy, 9 bad base or width code,
10 more than 64 valid entries on one bank, 11 unmapped or read-only address.

Response codes, in reg_rdata on a write's acknowledge:

====  ==========================================================
code  meaning
====  ==========================================================
0     performed
1     refused: run is 1 or the engine is not idle
2     refused: width code above 8, or base not a multiple of the width
3     refused: a bank has more than 64 valid entries (run stays 0)
4     refused: unmapped or read-only address
====  ==========================================================

Writes to entries and base words, and a write of 1 to run, are performed only
while run is 0 and status shows idle, else they get code 1. Status shows
idle only when no record is held in u_sched or in the edge intake, so a
record accepted at the block edge is always fired, whatever the value of
run when it reaches u_sched. A write of 1 to
run derives the slots and narrow flags, copies every valid entry's base and
width word into its tile, and is acknowledged when the copy has ended (code 0
with run 1, or code 3 with run 0). Setting run also clears the step count and
the staged operands, and restarts the step parity at 0. A write of 0 to run is
always performed: edge_ready falls at once, records already accepted are
fired, and status shows idle when they are done. A read of an unmapped address
returns 0 and sets error bit 11. Refusals set their error bit. A write that
is both refused for busy and malformed gets code 1 and sets error bit 8 alone.

A write of 1 to run that is refused with code 3 still discards the held
operands. Slot and narrow read 0 for an entry that is invalid at a run set.
After a run set refused with code 3 they are undefined for the entry at which
the walk stopped and every later entry. Status shows idle from the 13th cycle
after the last pick of the last held step, when every tile pipeline and
write-back has drained.

Control handshake
-----------------

The software raises reg_req with reg_we, reg_addr and reg_wdata, and holds
them until reg_ack is 1. reg_ack rises when the request's action is complete,
with reg_rdata valid, and stays 1 until reg_req falls. reg_ack then falls, and
a new request may be raised once reg_ack has been seen at 0. The request and
acknowledge cross between ctl_clk and clk through two-flop synchronizers, with
the address and data held while they cross. The handshake is correct at any
ratio of the two clock periods, and timing is signed off at the periods given.
ctl_clk may stop while no request is raised and reg_ack is 0, and clk while
status shows idle and no request is raised.

Resets
------

Both resets are asynchronous inputs, synchronized inside the engine, and act
as synchronous resets. A reset is held for at least 4 cycles of its clock.

A core reset (rst_n low) clears every core register except the core side of
the control handshake: the table's valid bits and derived fields, run, error
bits, step count, held records, staged operands and every pipeline. SRAM
contents are kept but not trusted. While it lasts, edge_ready, every
fab_in<b>_ready, every fab_out<b>_valid and step_done are 0, and a control
request waits without acknowledge. The core-side acknowledge and read data
are kept until the synchronized request falls, so that a request acknowledged
before the reset is seen to complete with its own data. A request that was
being performed when the reset began, and is still raised when it ends, is
performed again from the start after the reset, and acknowledged then. After
the reset ends the first record accepted has parity 0.

Both resets pass through two synchronizer flops and one distribution
register, so the engine enters reset in the third or fourth cycle of its
clock after the reset input falls, and leaves it in the third or fourth cycle
after it rises. The ports named above are 0 from the cycle in which the
engine enters reset.

A control reset (ctl_rst_n low) clears the control side of the handshake,
reg_ack and reg_rdata. While ctl_rst_n is low the control inputs may take any
value. A request not yet acknowledged is dropped and never acknowledged. If
the control side passed it to the core before entering reset and the core was
free to start it, its action completes in the core with the fields that came
with its reg_req. Otherwise it has no effect. The core takes a later request
only after that action. This is ensured when the ctl_clk period exceeds three
clk periods, because the core must start the action before the control side,
in reset, lets its held fields follow the port again. After a control reset
the control side waits until it sees the core's acknowledge at 0 before it
passes a new request. If reg_req is still 1 when the control reset ends, it is
taken as a new request. Steps and lanes carry on.

Partition ports
---------------

All partition ports are on clk and are registered on the side that drives
them. The tiles and the scheduler take rst_n from ume_top, synchronized and
active low, and treat it as a synchronous reset.

ume_sched:

=================  ===  ======  ============================================
port               dir  width   use
=================  ===  ======  ============================================
clk, rst_n         in   1
scan_en            in   1
scan_in            in   4
scan_out           out  4
edge_valid         in   1       record from the edge intake
edge_ready         out  1       record taken
edge_record        in   96
edge_enable        out  1       run is 1: the edge intake may accept records
step_done          out  1       one-cycle pulse per finished step
tbl_req            in   1       one-cycle request from the control logic
tbl_write          in   1
tbl_addr           in   12
tbl_wdata          in   32
tbl_ack            out  1       one-cycle acknowledge
tbl_rdata          out  32      read data or response code
fire_valid         out  4       one pick per bank, bit b for bank b
fire_tag           out  32      entry number, bits 8b+7:8b
fire_slot          out  24      slot, bits 6b+5:6b
fire_parity        out  4
fire_write         out  4
fire_narrow        out  4
staged_valid       in   4       tile b wrote an operand into a row
staged_slot        in   24
staged_parity      in   4
cfg_valid          out  4       one base and width word for tile b
cfg_slot           out  6
cfg_parity         out  1
cfg_word           out  21      base in bits 16:0, width code in 20:17
cfg_clear          out  1       one-cycle pulse: discard held operands
cfg_lane_enable    out  1       lanes may take operands
=================  ===  ======  ============================================

ume_tile:

=================  ===  ======  ============================================
port               dir  width   use
=================  ===  ======  ============================================
clk, rst_n         in   1
scan_en            in   1
scan_in            in   4
scan_out           out  4
lane_in_valid      in   1       operand from the spine
lane_in_ready      out  1
lane_in_data       in   280     operand, as on fab_in
lane_out_valid     out  1       read data to the spine
lane_out_tag       out  8
lane_out_data      out  256
fire_valid         in   1       pick for this bank
fire_tag           in   8
fire_slot          in   6
fire_parity        in   1
fire_write         in   1
fire_narrow        in   1
staged_valid       out  1       an operand was written into row (parity, slot)
staged_slot        out  6
staged_parity      out  1
cfg_valid          in   1       base and width word for row (parity, slot)
cfg_slot           in   6
cfg_parity         in   1
cfg_word           in   21
cfg_clear          in   1       discard every staged and side operand
cfg_lane_enable    in   1       lane_in_ready may be 1
=================  ===  ======  ============================================

A tile reports each operand that it writes into a row, one cycle later, on
staged_. u_sched ignores staged_ from cfg_clear until the end of the copy,
because a report still in flight when run is set belongs to a discarded
operand. The scheduler sets its staged bit for that entry and parity, clears
it from its fire register, in the cycle after the pick, and picks only entries
whose bit is set. The tile reads and frees the row in that same cycle, from its
fire_ ports, so the report of the row's next operand comes at least two
cycles after the clear.

A tile must never see cfg_valid while it holds an operand. The tile has one
write port into its rows, and a base and width word takes it without
arbitration, so an operand that met the word at the port would lose its
address. u_sched keeps the rule by the order of a copy. It lowers
cfg_lane_enable in the cycle of the cfg_clear pulse, which discards every
operand that the tile holds and the one it takes in that cycle, sends the
first cfg_valid after cfg_clear and raises cfg_lane_enable only after the last
cfg_valid. lane_in_ready is registered from cfg_lane_enable in the tile and
the spine adds a register, so the first operand after a copy reaches the tile
at least four cycles after the last word.

The scan ports are in the RTL at every level, with scan_out tied to 0 there.
The chains are stitched in the flow. Top scan bits 4b+3 to 4b go to tile b,
bits 19 to 16 to the scheduler, and bits 23 to 20 are the chains of ume_top.
