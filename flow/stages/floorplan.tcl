source flow/stages/start.tcl

read_views $::env(TRF_CORNER)
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use_cells

source [file join $block_dir floorplan.tcl]
set_routing_layers -signal $signal_layers
check_macros
save_stage 2_1_floorplan

# SCAN FLOPS
# Swapped before the grid's first check, and stitched once the cells have places.
swap_scan_flops
global_connect
check_supplies 0
report_design_area
save_stage 2_2_floorplan
