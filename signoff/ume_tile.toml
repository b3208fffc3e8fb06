include = "signoff/ume_tile.limits.toml"
design = "designs/ume_tile.json"

[files]
synth = "build/ume_tile/synth.v"
odb = "build/ume_tile/final.odb"
gds = "build/ume_tile/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ume_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ume_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
# Partition budgets of the functional ports, by class, from flat timing of the third
# pass's layouts (scripts/budgets.py; the floorplan notes, "Partition port budgets"); the
# same figures as the constraints. They come ahead of the plan's entry for every port, which
# the scan ports keep, because the first entry that matches binds.
[[timing.port]]
name = "lane_in_valid"
modes = ["func"]
input_ns = [0.000, 0.420]

[[timing.port]]
name = "lane_in_data*"
modes = ["func"]
input_ns = [0.000, 0.420]

[[timing.port]]
name = "fire_*"
modes = ["func"]
input_ns = [0.020, 0.485]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.020, 0.485]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.050, 0.280]

[[timing.port]]
name = "lane_out_*"
modes = ["func"]
output_ns = [-0.065, 0.560]

[[timing.port]]
name = "lane_in_ready"
modes = ["func"]
output_ns = [-0.065, 0.560]

[[timing.port]]
name = "staged_*"
modes = ["func"]
output_ns = [-0.030, 0.735]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.891]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lane_in_valid"
modes = ["shift"]
input_ns = [0.000, 4.0]

[[timing.port]]
name = "lane_in_data*"
modes = ["shift"]
input_ns = [0.000, 4.0]

[[timing.port]]
name = "fire_*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.050, 4.0]

[[timing.port]]
name = "lane_out_*"
modes = ["shift"]
output_ns = [-0.065, 4.0]

[[timing.port]]
name = "lane_in_ready"
modes = ["shift"]
output_ns = [-0.065, 4.0]

[[timing.port]]
name = "staged_*"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
