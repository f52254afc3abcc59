source flow/stages/start.tcl

# Views are written from constraints without port drivers, one corner a session.
set ::env(TRF_ABSTRACT) 1
set ::clock_tree_built 1

# The long-life derates as the constraints set them, for the hand-off copies below
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set side [expr {"-early" in $args ? "early" : "late"}]
  set kinds [lmap kind {cell_delay net_delay} { expr {"-$kind" in $args ? $kind : [continue]} }]
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  foreach kind $kinds {
    dict set ::derates $side $kind [lindex $args end]
  }
  sdc_set_timing_derate {*}$args
}

load_stage 6_1_eco
tool_extract_for_timing [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]

# FLOW VIEWS
# The next level's flow and sign-off read these and derate them once through their own constraints, so
# they carry bare delays.
set views [file join $::env(FLOW_DIR) views]
file mkdir $views
set corner $::env(TRF_CORNER)
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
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

# HAND-OFF VIEW
# Integration gets a Liberty view with the long-life derates in its arcs. The model writer sets the
# session's derates aside and writes bare delays, so the derates go into early and late copies of the
# libraries (cell delays) and of the extracted wires (resistance), and the model is written from a scene
# that times with those. At the top, the partition enters through its own hand-off view, which is
# derated already.
set handoff [file join $views handoff]
set derated [file join $handoff derated_$corner]
file mkdir $derated
set parasitics [file join $derated $design.spef]
write_spef $parasitics
set libraries [concat [list [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_[dict get $::corners $corner cells].lib]] \
  [dict get $::macro_libs $corner]]
if {[info exists ::partition_master]} {
  set partition_view [file join $::env(PART_VIEWS) handoff ${::partition_master}_$corner.lib]
  read_liberty $partition_view
}
foreach side {early late} {
  set cell_factor [dict get $::derates $side cell_delay]
  set net_factor [dict get $::derates $side net_delay]
  set scene_libraries($side) {}
  foreach library $libraries {
    if {[info exists ::partition_master] && [file tail $library] eq "${::partition_master}_$corner.lib"} {
      lappend scene_libraries($side) $partition_view
      continue
    }
    set name [file rootname [file tail $library]]_$side
    set copy [file join $derated $name.lib]
    puts [exec $::env(PYTHON) scripts/derate_views.py liberty $library $copy --factor $cell_factor --name $name]
    read_liberty $copy
    lappend scene_libraries($side) $copy
  }
  set copy [file join $derated ${design}_$side.spef]
  puts [exec $::env(PYTHON) scripts/derate_views.py spef $parasitics $copy --factor $net_factor]
  read_spef -name $side $copy
}
define_scene derated -liberty_min $scene_libraries(early) -liberty_max $scene_libraries(late) \
  -spef_min early -spef_max late
write_timing_model -scene derated -library_name ${design}_${corner}_derated [file join $handoff ${design}_$corner.lib]
file delete -force $derated
