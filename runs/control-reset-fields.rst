Control request fields under a control reset
============================================

The control side of ume_top took reg_req into request_in at one ctl_clk edge
and passed the request on (request_q) at the next. The request fields
(held_write, held_address, held_wdata) sat behind a clock gate enabled by
~request_q, so they followed the port up to the launch edge and were taken
one edge after reg_req. Only the handshake rule that software holds the
fields until reg_ack kept the two in step. A control reset lifts that rule,
and the synchronized reset acts in the third or fourth ctl_clk cycle, so a
requester reset with the port could lower reg_req and show another access
before the launch, and the core performed that access without acknowledge.

The gate is now enabled only while request_in and request_q are both 0. The
fields are taken at the edge that takes reg_req and stay still until the
request is released. No other register of the RTL takes a port's fields
later than the edge that takes its request or valid: the skid buffers of the
edge intake and of the lanes, the scheduler's record slots, the tiles' lane
and config registers and the core's table request all load at their transfer
edge. The core side of the crossing takes held_* at the edge that starts the
action, two or three clk cycles after the request rises, which the fields
outlast by one ctl_clk period after a control reset cuts the request. That
holds when the ctl_clk period exceeds three clk periods (1.176 ns against
10 ns in the signed-off modes), and the interface manual (Resets) now states
the bound.

Testbench
---------

The case reset_fields raises a status read (0x201) and drops ctl_rst_n in
the middle of a ctl_clk cycle from the one before the raise (offset -1) to
the twelfth after it. As the reset falls, the requester lowers reg_req and
shows another access: a write of 1 to run or of 0x1ab to entry 7 on an idle
engine, or a write of 0 to run while run is 1 and records are offered. The
reset is held 6 ctl_clk cycles. Control, entry 7 and errors are then read
and must be unchanged, and reg_ack and reg_rdata must be 0 at the end of the
reset. Each offset and access runs three times with the raise shifted by 0
to 2 clk cycles, 126 cases a run. The case runs inside test=reset_control
(ctl_clk 3.1 ns), which is one of the sign-off command's twelve bench runs,
and alone at ctl_clk 10 ns and 2.5 ns in `make sim`.

=====================================  ====================  ==========
run                                    control port before   after
=====================================  ====================  ==========
test=reset_control,ctl_period_ns=3.1   FAIL, 9 failures      pass
test=reset_fields                      FAIL, 9 failures      pass
test=reset_fields,ctl_period_ns=2.5    FAIL, 9 failures      pass
=====================================  ====================  ==========

Every failure before the mend is a reset in the cycle after the control side
took reg_req, in all three trials of each access, for example (ctl_clk
10 ns)::

  BENCH FAIL [cycle 14435] control reset in cycle 1 of a status read (trial 0), a write of 1 to run on the bus: control reads 00000001, expected 00000000
  BENCH FAIL [cycle 14996] control reset in cycle 1 of a status read (trial 0), a write of 1ab to entry 7 on the bus: entry 7 reads 000001ab, expected 00000000 (mask fec0ffff)
  BENCH FAIL [cycle 48491] control reset in cycle 1 of a status read (trial 0), a write of 0 to run on the bus: control reads 00000000, expected 00000001

None of the twelve earlier runs fails on the old control port. The mask
leaves out slot and narrow, which are undefined for entry 7 in this table.

Layout
------

The mend changes only ume_top's RTL, and ume_top was laid out again from
synthesis in a clean build of commit 1948e02 (runs/build-1948e02.rst). The
synthesized netlist has 8,970 cells against release 1.1's 8,964, and the
partitions' netlists and layouts are byte-identical to release 1.1's. No
functional ECO and no script or patch of an earlier layout was used: the
top's own ECO step (flow/ume_top_eco.tcl) is part of every build.

That layout failed the sign-off command's clocks check on one port
register::

  FAIL  clocks       13 of 16 items passed, 276 s
        fail port_skew/func/SS/clk: 0.077587 ns (at most 0.0588), edge_ready$_SDFF_PN0_/CLK at 0.7101, mean 0.6325; 1 of 3509 port registers over
        fail port_skew/func/TT/clk: 0.068452 ns (at most 0.0588), edge_ready$_SDFF_PN0_/CLK at 0.5504, mean 0.4819; 1 of 3509 port registers over
        fail port_skew/func/FF/clk: 0.06292 ns (at most 0.0588), edge_ready$_SDFF_PN0_/CLK at 0.4592, mean 0.3963; 1 of 3509 port registers over

edge_ready belongs to the north-east box's launch group. Its register
stands at (291.9, 297.3) um, near its pin, and the ECO's far-register rule
(flow/eco.tcl) gave it a leaf buffer of its own, clkleaf_3, fed from the
group's leaf clkbuf_1_0__f_top_clk_box_launch_registers at (319.5, 250.8) um.
The buffer and the 75 um of wire between them put it behind every other port
register. The top's ECO step brought clock leaves that lay early against
their group's aim to it, behind delay buffers, but left late ones as they
were. A functional ECO on the released database of release 1.1 was not
tried.

Commit 18bee14 adds a rule to the top's ECO step: a leaf that the
far-register rule made, whose registers lie more than half a delay buffer
after their group's aim at both corners, hands them to the group's nearest
other leaf within 50 um and is removed. edge_ready went to step_done's leaf,
36.8 um away. The top's ECO and later stages were built again from the build
folder of commit 1948e02, and ume_top gave SIGNOFF PASS with 29 checks
passed: the worst port register 48.6 ps from the mean at SS
(fab_in2_ready), edge_ready 27.3 ps, setup +21.3 ps at SS and hold +14.2 ps
at FF. Flat timing and every own check passed, and the layouts are those of
release 1.2 (runs/build-18bee14.rst).
