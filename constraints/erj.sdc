# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
# scan_en is held low so that every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low so that the core reset comes from the reset synchronizer, not straight from rst_n
set_case_analysis 0 [get_ports test_mode]
# revision A ties each lane's spare_out low inside the lane, so the lane's view has no arc to it
# and the status bit that samples it holds a constant
set_case_analysis 0 [get_pins {u_lane0/spare_out u_lane1/spare_out u_lane2/spare_out u_lane3/spare_out}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk: header links
set header_inputs [get_ports {header?_valid header?_data header?_last header?_lane header?_tag header?_length header?_drop header?_pointer header?_payload_length}]
set_input_delay {*}$core -max 380 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 380 [get_ports header?_ready]
set_output_delay {*}$core -min 0 [get_ports header?_ready]

# clk: payload return and fetch requests
set_input_delay {*}$core -max 470 [get_ports {payload?_valid payload?_data}]
set_input_delay {*}$core -min 0 [get_ports {payload?_valid payload?_data}]
set_output_delay {*}$core -max 470 [get_ports {fetch?_valid fetch?_pointer}]
set_output_delay {*}$core -min 0 [get_ports {fetch?_valid fetch?_pointer}]

# clk: streams and credits
set stream_outputs [get_ports {stream?_valid stream?_data stream?_first stream?_last stream?_empty}]
set_output_delay {*}$core -max 380 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 420 [get_ports credit?_return]
set_input_delay {*}$core -min 0 [get_ports credit?_return]

# clk: core reset
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the reset synchronizer, so its paths are bounded to one core period instead of being timed against clk.
# Its input delay counts from the mean register arrival, which -ignore_clock_latency leaves in, so the bound adds that arrival (the largest over the corners of
# the session, 0 before the tree) to keep one period from the mean clock edge
set core_arrival 0.0
foreach scene [sta::scenes] {
  set core_arrival [expr {max($core_arrival, [mean_clock_arrival clk $scene])}]
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {943 + $core_arrival}]
# the asynchronous core reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# clk: test ports and the core scan chains (every chain but the last two)
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 470 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# hclk: AHB-Lite and the fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# hclk: the fabric scan chains (the last two)
set fabric_scan_inputs [get_ports {scan_in[72] scan_in[73]}]
set fabric_scan_outputs [get_ports {scan_out[72] scan_out[73]}]
set_input_delay {*}$fabric -max 470 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 470 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# crossings between clk and hclk
# control words and status snapshots cross in four-phase handshakes with two-flop synchronizers; one core period keeps each word settled before its request is seen
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 943
# hclk and clk are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# snapshots and acknowledges towards the fabric take the same bound as the control words
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 943
# no hold check from clk to the asynchronous hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
