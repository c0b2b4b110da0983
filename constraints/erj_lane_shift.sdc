# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the kit gives fakeram7_64x256 one typical view only, so its delays take the wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
# late side of the same typical-only derate
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# scan shift
# scan_en is held high so that only the chains from scan_in to scan_out are exercised
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# tester timing through the top on every port
set_input_delay {*}$core -max 3250 [all_inputs -no_clocks]
# the payload comes through the top's port buffer and channel wires in
# either mode, at least 24.9 ps at FF, of which the lane counts 20 as in
# the functional mode
set payload_inputs [get_ports {payload_valid payload_data}]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match payload_* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_input_delay {*}$core -min 0 $other_inputs
set_input_delay {*}$core -min 20 $payload_inputs
set_output_delay {*}$core -max 3310 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
