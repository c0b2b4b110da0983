# clocks
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the kit gives fakeram7_64x256 one typical view only, so its delays take the wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
# late side of the same typical-only derate
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# functional mode
# scan_en is held low so that every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# headers from the intake
set header_inputs [get_ports {header_valid header_data header_last header_tag header_length header_drop header_pointer header_payload_length header_ahead}]
set_input_delay {*}$core -max 410 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
# the ready flop drives the pin: the lane keeps 190 ps of the path, the intake
# 563 (see the plan's Budgets)
set_output_delay {*}$core -max 720 [get_ports header_ready]
set_output_delay {*}$core -min 0 [get_ports header_ready]
set_output_delay {*}$core -max 610 [get_ports head_tag]
set_output_delay {*}$core -min 0 [get_ports head_tag]

# payload return and fetch requests; the top passes the payload from its
# input ports through a port buffer and its channel wires, which take at least
# 24.9 ps at FF to the nearest lane (the top's clock tree stage, backend-4),
# so the lane counts 20 ps of that as its minimum
set_input_delay {*}$core -max 720 [get_ports {payload_valid payload_data}]
set_input_delay {*}$core -min 20 [get_ports {payload_valid payload_data}]
set_output_delay {*}$core -max 780 [get_ports {fetch_valid fetch_pointer}]
set_output_delay {*}$core -min 0 [get_ports {fetch_valid fetch_pointer}]

# stream to the east output registers, credits from the credit registers
set stream_outputs [get_ports {stream_valid stream_data stream_first stream_last stream_empty}]
set_output_delay {*}$core -max 290 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 340 [get_ports credit_return]
set_input_delay {*}$core -min 0 [get_ports credit_return]

# control and status
set control_inputs [get_ports {enable credit_limit spare_in}]
set status_outputs [get_ports {status_enabled status_occupancy status_cell_level status_packets status_dropped_headers status_dropped_cells spare_out}]
set_input_delay {*}$core -max 280 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 230 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# long-step enable, tied low by the top in revision A and held high inside the lane in
# revision B, so its timing only has to stay ahead of the select's flops; the port
# budget check wants a maximum above 0
set_input_delay {*}$core -max 20 [get_ports skip_select]
set_input_delay {*}$core -min 0 [get_ports skip_select]

# reset
set_input_delay {*}$core -max 280 [get_ports reset]
set_input_delay {*}$core -min 0 [get_ports reset]

# test ports
set_input_delay {*}$core -max 720 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max 780 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
