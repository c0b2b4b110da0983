# clocks
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
# scan_en is held low so that every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# header links from the west pins
set header_inputs [get_ports {header?_valid header?_data header?_last header?_lane header?_tag header?_length header?_drop header?_pointer header?_payload_length}]
set_input_delay {*}$core -max 570 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 640 [get_ports header?_ready]
set_output_delay {*}$core -min 0 [get_ports header?_ready]

# lane outputs
set lane_outputs [get_ports {lane?_valid lane?_data lane?_last lane?_tag lane?_length lane?_drop lane?_pointer lane?_payload_length lane?_header_ahead}]
set_output_delay {*}$core -max 660 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
# the lane's ready comes from a flop at its pin; the intake fans it out to the
# queues' clock gates, which see the clock a gate ahead (see the plan's Budgets)
set_input_delay {*}$core -max 350 [get_ports lane?_ready]
set_input_delay {*}$core -min 0 [get_ports lane?_ready]
set_input_delay {*}$core -max 460 [get_ports lane?_head_tag]
set_input_delay {*}$core -min 0 [get_ports lane?_head_tag]

# reset
set_input_delay {*}$core -max 280 [get_ports reset]
set_input_delay {*}$core -min 0 [get_ports reset]

# test ports
set_input_delay {*}$core -max 720 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max 780 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
