create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their arcs take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32}]

# port electrical
# write_timing_model folds an input driver into every arc, so the abstract is written without one.
if {![info exists ::ume_abstract]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ports at 40% of the shift period each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
# The functional ports take their functional minimum budgets here too: hold does not
# depend on the period, and their registers' data inputs are timed in this mode as well.
set_input_delay {*}$outside -min 5 [get_ports {edge_valid edge_record* tbl_req tbl_write tbl_addr* tbl_wdata*}]
set_input_delay {*}$outside -min 20 [get_ports {staged_*}]
set_input_delay {*}$outside -min -35 [get_ports {rst_n}]
set_output_delay {*}$outside -min -15 [get_ports {fire_* cfg_*}]
set_output_delay {*}$outside -min -50 [get_ports {edge_ready edge_enable step_done tbl_ack tbl_rdata*}]
