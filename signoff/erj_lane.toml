include = "signoff/erj_lane.limits.toml"
design = "designs/erj_lane.json"
# about 60,000 cells after the clock tree, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/erj_lane/1_synth.v"
odb = "build/erj_lane/6_final.odb"
gds = "build/erj_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/erj_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erj_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# port budgets, functional mode: the top's budgets plus its wires and repeaters
[[timing.port]]
name = "header_ready"
modes = ["func"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "header_*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "head_tag"
modes = ["func"]
output_ns = [0.0, 0.610]

# the top's port buffer and channel wires give the payload at least 24.9 ps at
# FF before the nearest lane (backend-4), of which the lane counts 20
[[timing.port]]
name = "payload_*"
modes = ["func"]
input_ns = [0.020, 0.720]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "stream_*"
modes = ["func"]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "credit_return"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "enable"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "credit_limit"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "spare_in"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "skip_select"
modes = ["func"]
input_ns = [0.0, 0.020]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.230]

[[timing.port]]
name = "spare_out"
modes = ["func"]
output_ns = [0.0, 0.230]

[[timing.port]]
name = "reset"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.230]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port budgets, scan shift: tester timing through the top
[[timing.port]]
name = "payload_*"
modes = ["shift"]
input_ns = [0.020, 3.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.250]
output_ns = [0.0, 3.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# revision A tie-offs
[[allow]]
what = "unread_input"
names = ["test_mode", "spare_in", "header_ahead"]
reason = "test_mode has nothing to bypass in a partition, which has no asynchronous reset; spare_in and header_ahead are reserved for revision B's out-of-window flag"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare_out is reserved for revision B and driven low in revision A"

[power]
workload = "test=workload"
