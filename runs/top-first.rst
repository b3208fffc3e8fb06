First top placement
===================

The top is linked and placed against the placed partitions' abstracts. Its
first scan step stopped while reading the synthesized netlist::

  [ERROR STA-0171] build/ume_top/synth.v line 46856, syntax error

Yosys had written the black-box instance of u_sched with parameters (the
local constants DRAIN_CYCLES, bank and slot that the frontend attaches), and
the netlist reader takes no parameters. The partitions are built with their
own defaults and no override is passed to them, so synthesis now removes the
parameters from the black-box instances.

The placement step then stopped at check_setup::

  Warning: There are 2 input ports missing set_input_delay.
    ctl_rst_n
    rst_n
  Warning: There are 22 unconstrained endpoints.
    scan_out[0]
    ...
    u_control_reset.u_synchronizer.first_stage$_DFF_P_/D
    u_core_reset.u_synchronizer.first_stage$_DFF_P_/D

Without an input delay a reset port launches no path, so its maximum delay
bound reached nothing. Each reset now has an input delay of 0 on its own
clock, under the existing set_max_delay and hold false path. The scan outputs
0 to 19 come from the partitions, which tie them low until the chains are
stitched, so their abstracts have no arc to them. These are the only waived
endpoints of the top's setup check, and the waiver goes when the chains are
stitched.

=============  ==============  =======  ========  ========  ===========
attempt        stage reached   cells    setup ns  hold ns   utilization
=============  ==============  =======  ========  ========  ===========
first          scan            8,965
second         place (check)
third          place           17,086   > 0       0.009     77.9%
=============  ==============  =======  ========  ========  ===========

Cells count the top's own cells with taps. Utilization counts the partitions
as macros. Timing is at the slow corner with ideal clocks, and the
partitions' arcs come from views written at placement, so the figures are
estimates.
