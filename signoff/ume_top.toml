include = "signoff/ume_top.limits.toml"
design = "designs/ume_top.json"
patience = 4

[files]
synth = "build/ume_top/synth.v"
odb = "build/ume_top/final.odb"
gds = "build/ume_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "ume_tile"
lef = "build/ume_tile/abstract/ume_tile.lef"
gds = "build/ume_tile/final.gds"
lib = { slow = "build/ume_tile/abstract/ume_tile_slow.lib", fast = "build/ume_tile/abstract/ume_tile_fast.lib", typical = "build/ume_tile/abstract/ume_tile_typical.lib" }

[[macro]]
name = "ume_sched"
lef = "build/ume_sched/abstract/ume_sched.lef"
gds = "build/ume_sched/final.gds"
lib = { slow = "build/ume_sched/abstract/ume_sched_slow.lib", fast = "build/ume_sched/abstract/ume_sched_fast.lib", typical = "build/ume_sched/abstract/ume_sched_typical.lib" }

# The bench runs the control port fast to shorten its runs; the power run takes the
# specification's 10 ns and counts the sustained workload alone.
[power]
workload = "+test=workload +ctl_period_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/ume_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ume_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["request"]
to = ["u_control_core.u_request_synchronizer.first_stage"]
reason = "The control request is a level held on ctl_clk until its acknowledge is seen, and it enters the core through the two flops of ume_synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["core_ack"]
to = ["u_control_port.u_ack_synchronizer.first_stage"]
reason = "The core acknowledge is a level held on clk until the request falls, and it returns to the control side through the two flops of ume_synchronizer."

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_address", "held_wdata"]
to = ["tbl_write", "tbl_addr", "tbl_wdata"]
reason = "The request fields are held on ctl_clk from the launch of a request until its acknowledge has been seen, and the core loads them only through a clock gate enabled by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
to = ["reg_rdata"]
reason = "The core read data is loaded before the core acknowledge rises and kept until the request falls, and the control side captures it only through a clock gate enabled after the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_synchronizer.first_stage"]
modes = ["func"]
reason = "The core reset input is asynchronous and reaches only the two-flop reset synchronizer on clk."

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_control_reset.u_synchronizer.first_stage"]
modes = ["func"]
reason = "The control reset input is asynchronous and reaches only the two-flop reset synchronizer on ctl_clk."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
