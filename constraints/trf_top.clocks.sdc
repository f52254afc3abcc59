# CORNER
# Sign-off names its corner, the flow sets TRF_CORNER, and a plain session times the slow corner.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(TRF_CORNER)]} {
  set corner $::env(TRF_CORNER)
} else {
  set corner slow
}

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# APB CLOCK
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# ELECTRICAL LIMITS
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.45 [all_clocks]
set_max_fanout 8 [current_design]

# LONG-LIFE DERATES
# Slow corner: 5% OCV plus 5% ageing on late cell delays. Fast corner: 5% OCV plus 3% on early cell delays.
if {[string match *fast* $corner]} {
  set_timing_derate -early -cell_delay 0.92
  set_timing_derate -late -cell_delay 1.05
} elseif {[string match *slow* $corner]} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.10
} else {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
}
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Crossings pass through synchronizers or held words, so bound them to one core period.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status read back into the APB domain, bounded alike.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n is synchronized on both edges, so it enters as data at the first stage of its synchronizer. The
# input delay only makes that path timed, and the maximum delay bounds it to one core period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn alike, bounded to one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
