create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# every port at 40% of the shift period each way
# Bit 23 carries the chain of the ctl_clk flops, so its ports are timed on that clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {fab_in*_valid fab_in*_data[*] edge_valid edge_record[*]} $core_scan_inputs]]
set core_outputs [get_ports [concat {fab_in*_ready fab_out* edge_ready step_done} $core_scan_outputs]]
set control_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[23]}]
set control_outputs [get_ports {reg_ack reg_rdata[*] scan_out[23]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$control -max 4000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 4000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# control handshake crossings
# The request and acknowledge pass two-flop synchronizers and the address and data are held
# while they cross, so each crossing is bounded to one core period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# asynchronous resets
# Both resets enter reset synchronizers, so each is bounded to one period of its clock and has no hold check.
# The delays count from the clock edge, not from the reference register, because
# -ignore_clock_latency drops the clock's latency but not that register's, which is over
# a nanosecond at SS once the top's tree matches the partitions.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ctl_clk 0 [get_ports ctl_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
