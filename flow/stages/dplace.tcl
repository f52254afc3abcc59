source flow/stages/start.tcl

load_stage 3_2_stitch
set_dont_use $dont_use_cells

# RESET TREES
estimate_parasitics -placement
build_reset_trees

# PORTS AND ELECTRICAL REPAIR
buffer_ports -buffer_cell sg13g2_buf_4

# Hold repair for the SRAM enables split the reset request's pin net and left the reset mux on the pin, so
# the pin keeps its input buffer alone.
set_dont_touch [get_nets rst_n]
estimate_parasitics -placement
repair_design -pre_placement {*}[tool_case_port_options]

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR BEFORE THE TREE
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose

# The tree stage routes its trunks on the long-life rule.
if {[[ord::get_db_block] findNonDefaultRule $clock_trunk_rule] eq "NULL"} {
  error "no non-default rule $clock_trunk_rule for the clock trunks"
}

check_unconstrained
check_macros
check_supplies
save_stage 3_3_dplace
write_verilog [file join $::env(FLOW_DIR) 3_3_dplace.v]
report_stage_timing 3_3_dplace
report_design_area
