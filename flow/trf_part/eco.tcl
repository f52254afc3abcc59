# ECO
# The last setup, hold and slew misses on extracted wires are mended by sizing and buffers, then
# routed incrementally. Nothing is done when nothing fails. Setup and hold count as missed below
# their margins for this stage.
set misses 0
foreach scene [get_scenes] {
  if {[sta::worst_slack -max -scene [$scene name]] < $eco_setup_margin || [sta::worst_slack -min -scene [$scene name]] < $eco_hold_margin} {
    incr misses
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $limits] ne ""} {
  incr misses
}
if {$misses} {
  puts "eco: misses in $misses checks, repairing"
  remove_plain_fillers $filler_cells
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  # FILL
  clear_fill_for_route
  set drc_report [file join $::env(FLOW_DIR) reports 6_1_eco_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  puts "eco: [router_markers $drc_report] router markers"
  filler_placement $filler_cells
  global_connect
} else {
  puts "eco: nothing fails, the routed layout stays as it is"
}
