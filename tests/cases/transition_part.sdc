create_clock -name clk -period 7.14 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_max_transition -clock_path 0.45 [all_clocks]
