set design erj_intake
set build_dir build/erj_intake

# views
set extra_lefs {}
set extra_libs [dict create SS {} TT {} FF {}]

# synthesis
set clock_period_ps 943
set synth_macro_libs {}
set synth_blackboxes {}

# floorplan
set utilization 0.50
# placed content over synthesized: spares, port buffers and repair buffers
# took the intake from 50.0% to 54.3% at placement (backend-8)
set placed_growth 1.086
set pin_layer M5
set side_pin_layer M4
# edge pins stand on every second M4 track: on every track, two of the west
# header pins and two of the east lane pins were shorted to a neighbour's
# wire where it left the pin row (backend-10, at y = 46.4 to 46.6 um)
set side_pin_stride 2
set data_width 512
set lane_outline build/erj_lane/outline.txt

# routing: M1 stays free for revision B
set signal_layers M2-M5
set clock_layers M4-M5

# placement
set unchecked_endpoints {}
set corner SS
set place_density 0.60
set max_fanout 24
set setup_margin 0
# the queues' clock gate enables, fanned out from the lanes' ready inputs,
# read 3.9 ps short at global route and 16.5 ps short routed, where the last
# net of the fan-out had 221.6 ps of slew at the gate (clock-balance)
set route_setup_margin 20
set repair_tns_percent 100
set max_displacement {27 27}

# scan: chains per clock domain on scan_in and scan_out bits, first to last
set scan_chains {clk {0 19}}
