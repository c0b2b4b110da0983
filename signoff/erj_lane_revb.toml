include = "signoff/erj_lane.limits.toml"
name = "erj_lane_revb"
design = "designs/erj_lane_revb.json"
# about 60,000 cells after the clock tree, so every tool gets three times its usual time
patience = 3

# revision B's patched RTL, its synthesis, and the ECO of revision A's final lane
[files]
synth = "build/erj_lane_revb/1_synth.v"
odb = "build/erj_lane_revb/6_final.odb"
gds = "build/erj_lane_revb/6_final.gds"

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

# revision B leaves skip_select unread, reads spare_in and header_ahead and drives spare_out from the flag
[[allow]]
what = "unread_input"
names = ["test_mode", "skip_select"]
reason = "test_mode has nothing to bypass in a partition, which has no asynchronous reset; revision B holds the long step's enable high inside the lane"

# A metal-only change of revision A's final lane on spare cells. The nets whose pins changed are
# routed again, and where they land on a spare cell's pin at another point than revision A's
# wires did, the VIA12 lies wholly inside the pin's M1 (the stage's M1 check), so that the M1
# mask stays. Those nets' names follow revision A's netlist, so make revb writes this
# configuration again as build/erj_lane_revb/erj_lane_revb.toml, with the nets that the M1 line
# of the stage's report names in place of those below, which are backend-8's, and sign-off runs
# that copy.
[frozen]
start = "build/erj_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V0"]
except = ["revb_*", "spare_out", "spare_25_low", "spare_104_low", "spare_106_low", "spare_106_flop_scan", "net17342", "u_write_port.out_of_window"]
reason = "revision B's ECO routed these nets again, and their VIA12s moved within the M1 of the spare cells' pins"

[power]
workload = "test=workload"

# revision B's targets: spare cells only, nothing added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the directed runs: no idle cycle between packets around dropped headers, minimum ones too,
# and a stale tag in each lane sets that lane's flag alone
[[goal]]
figure = "bench_drop_idle_cycles"
max = 0

[[goal]]
figure = "bench_flag_lanes"
min = 4

# The stage's report holds the spare cells of each change, the loop at SS with revision B's
# select and the new paths (scripts/revb_targets.py). It runs here on the clean copy, and each
# fault shows that it catches a miss.
[[fault]]
name = "revb_gate_limit"
build = "sed -i 's/^window  *[0-9]* spare cells/window 30 spare cells/' build/erj_lane_revb/reports/revb_eco.rpt"
command = "python3 scripts/revb_targets.py"
says = "revb targets missed"

[[fault]]
name = "revb_loop"
build = "sed -i 's/^reserved paths: worst setup slack [-0-9.]*/reserved paths: worst setup slack -1.0/' build/erj_lane_revb/reports/revb_eco.rpt"
command = "python3 scripts/revb_targets.py"
says = "revb targets missed"
