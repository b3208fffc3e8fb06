name,figure,value
ume_tile,bench_port_entries,160
ume_tile,bench_read_latency_bank0,10
ume_tile,bench_read_latency_bank1,10
ume_tile,bench_read_latency_bank2,10
ume_tile,bench_read_latency_bank3,10
ume_tile,bench_step_cycles,40
ume_tile,bench_workload_end_ns,19033.6
ume_tile,bench_workload_start_ns,14658.8
ume_tile,cell_area_um2,2867.36
ume_tile,core_area_um2,16853.9
ume_tile,die_area_um2,17190.2
ume_tile,excepted_endpoints,0
ume_tile,exceptions,2
ume_tile,hold_slack_ns,-0.114321
ume_tile,period_ns,1.176
ume_tile,power_mw,70.6632
ume_tile,setup_slack_ns,0.045823
ume_tile,synth_cells,13538
ume_tile,timed_endpoints,20108
ume_tile,wire_length_um,237248
