source flow/stages/start.tcl

load_corners 3_3_dplace func
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREE
# Trunks, the clock nets that reach no register or macro, route on Metal4 and Metal5 with the
# long-life rule. Leaves keep the default rule.
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}[tool_tree_options $clock_max_skew]
buffer_bare_clocks $clock_ports sg13g2_buf_4
set trunks [rule_clock_trunks $clock_ports $clock_trunk_rule]
puts "clock: [llength $trunks] trunk nets on $clock_trunk_rule"
report_cts -out_file [file join $::env(FLOW_DIR) reports cts.txt]
detailed_placement
check_placement -verbose

# Port budgets count from the mean arrival once the tree stands.
reread_constraints func
estimate_parasitics -placement
report_clock_arrivals $clock_ports [file join $::env(FLOW_DIR) reports 4_1_clock_arrivals.txt]
report_corner_timing 4_1_cts_before_repair

# FUNCTIONAL REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing 4_1_cts
save_stage 4_1_cts

# SHIFT HOLD
# Scan chains (Q to SCD) are hold-critical in the shift mode. Both modes are timed here, so that the
# new hold cells break neither mode's setup.
read_mode_constraints shift
define_mode_scenes shift
set_mode func_slow
estimate_parasitics -placement
repair_design {*}[tool_case_port_options]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set latest [report_clock_arrivals $clock_ports [file join $::env(FLOW_DIR) reports 4_2_clock_arrivals.txt]]
if {$latest > $clock_max_latency} {
  error "clock insertion of $latest ns is over $clock_max_latency ns"
}
report_corner_timing 4_2_shift

check_unconstrained
check_macros
check_supplies
save_stage 4_2_shift
