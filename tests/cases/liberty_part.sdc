create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk -max 3.0 [get_ports d]
set_input_delay -clock clk -min 0.0 [get_ports d]
set_output_delay -clock clk -max 3.0 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
set_load 0.010 [get_ports q]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.1
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
