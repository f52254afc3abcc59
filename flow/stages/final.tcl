source flow/stages/start.tcl

set ::clock_tree_built 1
load_stage 6_1_eco
set final [file join $::env(FLOW_DIR) final]
file mkdir $final
write_def [file join $final $design.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file join $final $design.v]
