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

[[mode]]
name = "func"
sdc = ["constraints/ume_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ume_top.shift.sdc"]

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
