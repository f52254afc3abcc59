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
set_max_fanout 8 [current_design]

# LONG-LIFE SET-UP
# Transition limits and derates by corner, generated from the kit.
source [file join [file dirname [info script]] longlife.sdc]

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
