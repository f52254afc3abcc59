source flow/stages/start.tcl

load_stage 2_2_floorplan
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
place_spare_cells $spare_groups $spare_mix $spare_clock
global_connect

check_unconstrained
check_macros
check_supplies 0
save_stage 3_1_place
write_verilog [file join $::env(FLOW_DIR) 3_1_place.v]
report_stage_timing 3_1_place
