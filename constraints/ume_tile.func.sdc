create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is 0 in functional mode
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their arcs take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port electrical
# write_timing_model folds an input driver into every arc, so the abstract is written without one.
if {![info exists ::ume_abstract]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# partition ports, registered on the driving side
# The plan's budgets (400 ps in, 891 ps out, minimum 0) stand for the scan ports. Each class of
# functional ports has the budget that flat timing of the final layouts of release 1.0 gave it: the
# middle of the window between the tile's own bound and the outside's, or the outside's bound
# where the two do not meet (scripts/budgets.py; the floorplan notes, "Partition port budgets").
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 891 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
# lanes from the spine
set_input_delay {*}$outside -max 420 [get_ports {lane_in_valid lane_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {lane_in_valid lane_in_data*}]
# fire and configuration from u_sched
# The maximum stays at release 1.0's 485 ps, below the middle of that release's window
# (525 ps), since the staging row is now read and released straight from the fire ports.
set_input_delay {*}$outside -max 485 [get_ports {fire_* cfg_*}]
set_input_delay {*}$outside -min 20 [get_ports {fire_* cfg_*}]
# reset from the top's copy of it
set_input_delay {*}$outside -max 280 [get_ports {rst_n}]
set_input_delay {*}$outside -min -50 [get_ports {rst_n}]
# lanes to the spine: the tile holds them 65 ps after its mean, and the top repairs the rest
set_output_delay {*}$outside -max 560 [get_ports {lane_out_* lane_in_ready}]
set_output_delay {*}$outside -min -65 [get_ports {lane_out_* lane_in_ready}]
# staged rows to u_sched
set_output_delay {*}$outside -max 735 [get_ports {staged_*}]
set_output_delay {*}$outside -min -30 [get_ports {staged_*}]
