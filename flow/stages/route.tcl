source flow/stages/start.tcl

set ::clock_tree_built 1
load_corners 4_2_shift func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
keep_trunks_on_layers $clock_ports $clock_trunk_layers

# The reset trees stay as built. Released to repair here, they took a buffer every 100 to 250 um on
# their long branches, and the top's core reset reached its far registers 6.6 ns after its clock edge,
# 0.18 ns late for recovery (top-20).

# SPARE CELLS
# Each spare tie cell keeps up to eight inputs of its group, so its net is kept from the tie repair below.
keep_spare_tie_nets

# TIE CELLS
# Registers without a reset take RESET_B from a tie cell. Repair had put buffers behind some ties,
# and at the top one drove seven registers 660 um away (1.8 ns of slew at sign-off, which the
# flow's timer does not report on a constant net). Each tie load gets its own tie cell instead.
remove_tie_buffers
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
detailed_placement

# PARTITION EDGES
if {[info exists partition_master]} {
  puts "route: [protect_partition_pins $partition_master sg13g2_antennanp] diodes at the partitions' pins"
  global_connect
  detailed_placement
  check_placement -verbose
}

# GLOBAL ROUTE
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $::env(FLOW_DIR) reports 5_1_congestion.rpt]
estimate_parasitics -global_routing
report_corner_timing 5_1_grt_before_repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing 5_1_grt

# ANTENNAS AND FILL
# Diodes also go on the nets kept as built, which repair would pass over: the reset trees' long Metal4
# branches broke the antenna rule at sign-off (top-21, ratio up to 680).
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
filler_placement $route_filler_cells
global_connect
check_placement -verbose
save_stage 5_1_grt

# DETAILED ROUTE
set drc_report [file join $::env(FLOW_DIR) reports 5_2_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set antennas [check_antennas]
puts "route: [router_markers $drc_report] router markers, $antennas antenna faults"
check_supplies
save_stage 5_2_route
