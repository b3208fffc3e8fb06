name,figure,value
ume_sched,bench_control_reset_cases,126
ume_sched,bench_core_resets_in_traffic,9
ume_sched,bench_full_bank_step_cycles,64
ume_sched,bench_port_entries,160
ume_sched,bench_read_latency_bank0,9
ume_sched,bench_read_latency_bank1,9
ume_sched,bench_read_latency_bank2,9
ume_sched,bench_read_latency_bank3,9
ume_sched,bench_step_cycles,40
ume_sched,bench_workload_end_ns,19033.6
ume_sched,bench_workload_start_ns,14658.8
ume_sched,cell_area_um2,7631.77
ume_sched,core_area_um2,13570.2
ume_sched,die_area_um2,13829.1
ume_sched,excepted_endpoints,0
ume_sched,exceptions,2
ume_sched,hold_slack_ns,0.000982
ume_sched,period_ns,1.176
ume_sched,power_mw,6.50603
ume_sched,setup_slack_ns,0.004984
ume_sched,synth_cells,51820
ume_sched,timed_endpoints,32046
ume_sched,wire_length_um,400483
ume_tile,bench_control_reset_cases,126
ume_tile,bench_core_resets_in_traffic,9
ume_tile,bench_full_bank_step_cycles,64
ume_tile,bench_port_entries,160
ume_tile,bench_read_latency_bank0,9
ume_tile,bench_read_latency_bank1,9
ume_tile,bench_read_latency_bank2,9
ume_tile,bench_read_latency_bank3,9
ume_tile,bench_step_cycles,40
ume_tile,bench_workload_end_ns,19033.6
ume_tile,bench_workload_start_ns,14658.8
ume_tile,cell_area_um2,3491.46
ume_tile,core_area_um2,16853.9
ume_tile,die_area_um2,17190.2
ume_tile,excepted_endpoints,0
ume_tile,exceptions,2
ume_tile,hold_slack_ns,0.009743
ume_tile,period_ns,1.176
ume_tile,power_mw,75.0999
ume_tile,setup_slack_ns,0.006539
ume_tile,synth_cells,13590
ume_tile,timed_endpoints,20700
ume_tile,wire_length_um,250089
ume_top,bench_control_reset_cases,126
ume_top,bench_core_resets_in_traffic,9
ume_top,bench_full_bank_step_cycles,64
ume_top,bench_port_entries,160
ume_top,bench_read_latency_bank0,9
ume_top,bench_read_latency_bank1,9
ume_top,bench_read_latency_bank2,9
ume_top,bench_read_latency_bank3,9
ume_top,bench_step_cycles,40
ume_top,bench_workload_end_ns,19033.6
ume_top,bench_workload_start_ns,14658.8
ume_top,cell_area_um2,2541.78
ume_top,core_area_um2,107923
ume_top,die_area_um2,108636
ume_top,excepted_endpoints,324
ume_top,exceptions,18
ume_top,hold_slack_ns,0.014243
ume_top,max_delays_ns,11.176
ume_top,period_ns,1.176
ume_top,power_mw,315.891
ume_top,read_latency_bank1_minus_bank0,0
ume_top,read_latency_bank2_minus_bank0,0
ume_top,read_latency_bank3_minus_bank0,0
ume_top,setup_slack_ns,0.021313
ume_top,step_cycles_over_quarter_entries,1
ume_top,synth_cells,8965
ume_top,timed_endpoints,20040
ume_top,wire_length_um,125528
