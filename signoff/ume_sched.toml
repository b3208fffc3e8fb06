include = "signoff/ume_sched.limits.toml"
design = "designs/ume_sched.json"

[files]
synth = "build/ume_sched/synth.v"
odb = "build/ume_sched/final.odb"
gds = "build/ume_sched/final.gds"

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
sdc = ["constraints/ume_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ume_sched.shift.sdc"]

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
name = "edge_valid"
modes = ["func"]
input_ns = [0.005, 0.295]

[[timing.port]]
name = "edge_record*"
modes = ["func"]
input_ns = [0.005, 0.295]

[[timing.port]]
name = "tbl_req"
modes = ["func"]
input_ns = [0.005, 0.295]

[[timing.port]]
name = "tbl_write"
modes = ["func"]
input_ns = [0.005, 0.295]

[[timing.port]]
name = "tbl_addr*"
modes = ["func"]
input_ns = [0.005, 0.295]

[[timing.port]]
name = "tbl_wdata*"
modes = ["func"]
input_ns = [0.005, 0.295]

[[timing.port]]
name = "staged_*"
modes = ["func"]
input_ns = [0.020, 0.490]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.035, 0.195]

[[timing.port]]
name = "fire_*"
modes = ["func"]
output_ns = [-0.015, 0.865]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
output_ns = [-0.015, 0.865]

[[timing.port]]
name = "edge_ready"
modes = ["func"]
output_ns = [-0.050, 0.615]

[[timing.port]]
name = "edge_enable"
modes = ["func"]
output_ns = [-0.050, 0.615]

[[timing.port]]
name = "step_done"
modes = ["func"]
output_ns = [-0.050, 0.615]

[[timing.port]]
name = "tbl_ack"
modes = ["func"]
output_ns = [-0.050, 0.615]

[[timing.port]]
name = "tbl_rdata*"
modes = ["func"]
output_ns = [-0.050, 0.615]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.891]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "edge_valid"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "edge_record*"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "tbl_req"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "tbl_write"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "tbl_addr*"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "tbl_wdata*"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "staged_*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.035, 4.0]

[[timing.port]]
name = "fire_*"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "edge_ready"
modes = ["shift"]
output_ns = [-0.050, 4.0]

[[timing.port]]
name = "edge_enable"
modes = ["shift"]
output_ns = [-0.050, 4.0]

[[timing.port]]
name = "step_done"
modes = ["shift"]
output_ns = [-0.050, 4.0]

[[timing.port]]
name = "tbl_ack"
modes = ["shift"]
output_ns = [-0.050, 4.0]

[[timing.port]]
name = "tbl_rdata*"
modes = ["shift"]
output_ns = [-0.050, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["tbl_wdata[17]", "tbl_wdata[18]", "tbl_wdata[19]", "tbl_wdata[20]", "tbl_wdata[21]", "tbl_wdata[22]", "tbl_wdata[23]", "tbl_wdata[28]", "tbl_wdata[29]", "tbl_wdata[30]", "tbl_wdata[31]"]
reason = "The widest register words, the base words, hold the base in bits 16 to 0 and the width code in bits 27 to 24; the other bits are written as 0 and read as 0 (interface manual, Register map), so the scheduler never reads them."
