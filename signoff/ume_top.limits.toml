kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "step_done"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "step_cycles_over_quarter_entries"
value = "bench_step_cycles * 4 / bench_port_entries"
max = 1.0

[[goal]]
figure = "bench_read_latency_bank0"
max = 12

[[goal]]
figure = "bench_read_latency_bank1"
max = 12

[[goal]]
figure = "bench_read_latency_bank2"
max = 12

[[goal]]
figure = "bench_read_latency_bank3"
max = 12

[[goal]]
figure = "read_latency_bank1_minus_bank0"
value = "bench_read_latency_bank1 - bench_read_latency_bank0"
min = 0
max = 0

[[goal]]
figure = "read_latency_bank2_minus_bank0"
value = "bench_read_latency_bank2 - bench_read_latency_bank0"
min = 0
max = 0

[[goal]]
figure = "read_latency_bank3_minus_bank0"
value = "bench_read_latency_bank3 - bench_read_latency_bank0"
min = 0
max = 0

[[goal]]
figure = "die_area_um2"
max = 108700
