Scheduler size and reset tree
=============================

In run 5 the scheduler synthesized to 54,395 cells with 8,561 flops and 548
clock gates, against the 19,000 cells planned. At 56% its outline was
99.4 x 145.3, which made the east column of the top 2.4 times the planned
42 um and the die 362 x 305 (aspect 1.19). The flops hold the table, the
per-bank slot copies of tag and clock, the keys and the pending and staged
bits, and in run 7 the slot copies alone took 3,072 of them. By run 8 the
RTL had come down to 51,821 cells and 7,697 flops, an outline of 93.4 x 145.3
and a die of 355.8 x 305.4 (aspect 1.17). Both counts are within the 1.5 times
of the specification's 38,000 that synthesis may hold.

With the scan enable settled (see the scan enable record), the scheduler of
run 5 missed by 57 ps on one kind of path only::

    slack  depth  cell_ps  wire_ps  wire%  startpoint -> endpoint
    -56.8     19    634.2    111.4    15%  rst_n -> u_table.g_entry[75].u_gate.u_icg
    -56.3     19    634.2    111.1    15%  rst_n -> u_table.g_entry[72].u_gate.u_icg

rst_n enables every clock gate of the table while it is asserted, so it
reaches 256 entry gates and every reset flop. repair_design buffers the net as
a chain (the stages drive 14 to 21 loads each and the next buffer), and after
the 400 ps input budget the chain took 745 ps. The pick loop, the critical
path of the scheduler, kept 84 ps::

     83.9     18   1006.0     27.2     3%  arrive_rank[27]$_DFF_P_ -> g_bank[2].u_engine.fresh[0]$_SDFF_PP0_

A placement with gain-based buffering (repair_design -buffer_gain 4) was tried
to turn the chain into a tree. It inserted 13,316 buffers across 16,508 nets,
raised utilization from 56.1% to 69.9% and made the reset path worse, so it
was not kept.

=========================  ========  ========  ========  =======  ===========
placement                  setup ns  TNS ns    hold ns   cells    utilization
=========================  ========  ========  ========  =======  ===========
repair_design              -0.057    -1.117    0.024     52,724   56.1%
repair_design, gain 4      -0.553    -45.791   0.016     65,871   69.9%
repair_design, later RTL   0.019     0         0.021     53,345   56.1%
=========================  ========  ========  ========  =======  ===========

Cells exclude the taps. On the later RTL (55,007 cells after synthesis) the
same net came out as a chain of 7 stages and the reset path kept 187 ps::

  u_table.g_entry[110].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1095.36  908.07  187.29 (MET)

The depth of the chain follows where the placer puts the loads, so the path
can move by more than 200 ps between runs on similar netlists. Timing is at
the slow corner with ideal clocks and placement parasitics.

The reset tree is a weakness of the netlist more than of the placement. A
local reset register for each group of table entries, one cycle after rst_n,
would give the tree a full cycle. No exception covers the path.
