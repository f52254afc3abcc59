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
set_max_fanout 8 [current_design]

# LONG-LIFE SET-UP
# Transition limits and derates by corner, generated from the kit.
source [file join [file dirname [info script]] longlife.sdc]
