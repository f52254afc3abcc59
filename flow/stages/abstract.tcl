source flow/stages/start.tcl

# Views are written from constraints without port drivers, one corner a session.
set ::env(TRF_ABSTRACT) 1
set ::clock_tree_built 1
load_stage 6_1_eco

# PARASITICS
# The views time the layout on sign-off's extraction with the fill as grounded metal (make parasitics),
# at the session's corner, so that the next level is timed on the block as it will be built.
read_spef $::env(VIEW_SPEF)

set views [file join $::env(FLOW_DIR) views]
file mkdir $views
set corner $::env(TRF_CORNER)
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
  # The fill would count as occupied TopMetal2 and obstruct it in full, which blocks the top's straps
  # over the partition. It is taken out of this session only, and the lanes are obstructed instead.
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  # Only a partition keeps TopMetal2 lanes between the top's straps. The top holds the partitions and
  # its straps cross its whole outline, so its abstract obstructs TopMetal2 in full, and its session
  # has no outline of a partition to place lanes by.
  if {![info exists ::partition_master]} {
    obstruct_topmetal2_lanes [file join $views $design.lef]
  }
}

# CLOCK ARRIVALS
# Earliest and latest late arrival of clk at the flip-flops behind the clk pin. The top balances its own
# registers against these, since the clock-tree arcs of the timing view give only the late maximum and
# the early minimum.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set out [open [file join $views ${design}_clock_$corner.txt] w]
puts $out [format "registers %d\nlate_min_ns %.4f\nlate_max_ns %.4f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
