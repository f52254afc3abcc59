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
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
