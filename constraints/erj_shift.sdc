# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift
# scan_en is held high so that only the chains from scan_in to scan_out are exercised
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high so that the tester drives the core reset directly, bypassing the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# revision A ties each lane's spare_out low inside the lane, so the lane's view has no arc to it
# and the status bit that samples it holds a constant
set_case_analysis 0 [get_pins {u_lane0/spare_out u_lane1/spare_out u_lane2/spare_out u_lane3/spare_out}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# fabric ports and the fabric chains (the last two)
set fabric_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready hresetn scan_in[72] scan_in[73]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp scan_out[72] scan_out[73]}]

# clk: tester timing on every other port
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $fabric_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $fabric_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# hclk: tester timing on the fabric ports
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# crossings between clk and hclk
# no chain crosses between the clocks, but the functional handshake paths stay in the netlist; they keep their functional bound of one core period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 943
# the tester clocks of the two domains are asynchronous, so no hold check between them
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same bound towards the fabric
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 943
# no hold check from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
