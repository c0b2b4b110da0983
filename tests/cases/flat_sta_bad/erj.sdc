# a period no flop pair meets, and a hold margin no flop pair meets
create_clock -name clk -period 20 [get_ports clk]
set_clock_uncertainty -hold 200 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
