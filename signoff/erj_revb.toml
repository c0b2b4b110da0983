include = "signoff/erj.limits.toml"
design = "designs/erj_revb.json"

# Revision B leaves the top's RTL and database as they are: its synthesis and routed database are
# revision A's, and only its stream takes revision B's lanes (make revb-top).
[files]
synth = "build/erj/1_synth.v"
odb = "build/erj/6_final.odb"
gds = "build/erj_revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/erj.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erj_shift.sdc"]

# memories inside the lanes, and the partitions as hardened blocks
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The top is routed against copies of the partitions' abstracts whose M5 obstruction is a
# band at the edges, with routing blockages over the rest (flow/route_view.py), so those
# copies are the LEFs that its layout was made with.
[[macro]]
name = "erj_intake"
lef = "build/erj/partitions/erj_intake.lef"
gds = "build/erj_intake/6_final.gds"
lib = { slow = "build/erj_intake/views/erj_intake_SS.lib", typical = "build/erj_intake/views/erj_intake_TT.lib", fast = "build/erj_intake/views/erj_intake_FF.lib" }

# the lanes of revision B, whose pins are those of revision A's route view
[[macro]]
name = "erj_lane"
lef = "build/erj/partitions/erj_lane.lef"
gds = "build/erj_lane_revb/6_final.gds"
report = "build/signoff/erj_lane_revb/report.json"
lib = { slow = "build/erj_lane_revb/views/erj_lane_SS.lib", typical = "build/erj_lane_revb/views/erj_lane_TT.lib", fast = "build/erj_lane_revb/views/erj_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through erj_reset_synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives the core reset, which it holds released while it shifts"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the AHB-Lite bus reset is released on an hclk edge and timed as an hclk input; its assertion may come at any time and only holds the AHB-Lite slave in reset"

# control words, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control_sender.request"]
reason = "request of the control handshake, a level held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_control_sender.control_data"]
reason = "the four lanes' enable, credit limit, flag clear and write mark, loaded on hclk only as the request rises and held until the acknowledge falls; the clk side loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_receiver.acknowledge"]
reason = "acknowledge of the control handshake, back to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_receiver.notice"]
reason = "core reset notice of the control handshake, a level held until acknowledged, to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_sender.notice_acknowledge"]
reason = "acknowledge of the core reset notice, back to clk"

# status snapshots, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sender.request"]
reason = "request of the status handshake, a level held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.snapshot"]
reason = "every lane's status and counters, captured on clk only as the request rises and held until the acknowledge falls; the hclk side loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_receiver.acknowledge"]
reason = "acknowledge of the status handshake, back to clk"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "a zero-wait-state slave needs neither the burst type nor the protection bits, and takes NONSEQ and SEQ transfers alike on htrans[1]"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable register, CONTROL, uses bit 0 and bits 15 to 8"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY"

# The database is revision A's own, so the table compares it with revision A's DEF and holds as
# long as no change of revision B reaches the top.
[frozen]
start = "build/erj/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V0"]

[power]
workload = "test=workload"

# revision B's targets at the top: no cell of its own changes, and the directed runs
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

[[goal]]
figure = "bench_drop_idle_cycles"
max = 0

[[goal]]
figure = "bench_flag_lanes"
min = 4
