source flow/stages/start.tcl

set ::clock_tree_built 1
load_stage 5_2_route
draw_fill {}
save_stage 5_3_fill
