set design erj_lane
set build_dir build/erj_lane

# floorplan
set utilization 0.60
set macro_row_halo 0.0
set pin_layer M5

# routing
set max_routing_layer M7
