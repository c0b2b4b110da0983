include = "signoff/erj_intake.limits.toml"
design = "designs/erj_intake.json"
# about 60,000 cells after the clock tree, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/erj_intake/1_synth.v"
odb = "build/erj_intake/6_final.odb"
gds = "build/erj_intake/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/erj_intake.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erj_intake_shift.sdc"]

# the top's bench tests the intake where it stands, with the lanes' RAMs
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
name = "header*_ready"
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "header*"
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = "lane*_ready"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "lane*_head_tag"
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "lane*"
modes = ["func"]
output_ns = [0.0, 0.660]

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
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# port budgets, scan shift: tester timing through the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.250]
output_ns = [0.0, 3.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode has nothing to bypass in a partition, which has no asynchronous reset"

[power]
workload = "test=workload"
