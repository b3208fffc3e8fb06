Port-table size
===============

NUM_PORTS sets the number of port-table entries and is the one size that the
requirements leave open (a multiple of 4 from 160 to 256). It was chosen from
the first synthesis of every level with the flow's own synthesis script, by
building ume_sched at four sizes. The tiles and the top's own logic do not
depend on it.

=========  ==========  =========  ========  =======
NUM_PORTS  ume_sched   4 x tile   ume_top   total
=========  ==========  =========  ========  =======
160        51,821      54,204     8,960     114,985
192        52,832      54,204     8,960     115,996
224        53,876      54,204     8,960     117,040
256        55,047      54,204     8,960     118,211
=========  ==========  =========  ========  =======

The scheduler grows by only about 33 cells per entry, because each pick
engine works over the 64 slots of its bank and not over the whole table, so
the table itself is the only part that scales. 160 entries come nearest
115,000 cells and were taken. The estimates of the requirements put the
scheduler at 19,000 cells and a tile at 21,000. The scheduler came out much
larger, mostly in the per-bank slot copies of the table and the key logic of
the four engines, and the tile smaller.

The testbench runs at NUM_PORTS 160 gave 40 cycles a step for 160 entries
(40 a bank), so the throughput ratio is 40 x 4 / 160 = 1.0.
