source flow/stages/start.tcl

set ::clock_tree_built 1
load_corners 5_3_fill func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
keep_trunks_on_layers $clock_ports $clock_trunk_layers
set extraction_rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
tool_extract_for_timing $extraction_rules
report_corner_timing 6_0_routed

# FILL
set fill_snapshot [fill_pin_snapshot]
set fill_windows {}

source [file join $block_dir eco.tcl]

# FILL
redraw_fill $fill_windows

tool_extract_for_timing $extraction_rules
report_corner_timing 6_1_eco
check_supplies
save_stage 6_1_eco
