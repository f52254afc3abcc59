source flow/stages/start.tcl

# Views are written from constraints without port drivers, one corner a session.
set ::env(TRF_ABSTRACT) 1
set ::clock_tree_built 1

# The long-life derates as the constraints set them, for the derated copies below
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

set corner $::env(TRF_CORNER)
load_stage 6_1_eco
tool_extract_for_timing [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]

# LONG-LIFE DERATES
# The model writer sets the session's derates aside and writes bare delays. The derates therefore go
# into early and late copies of the libraries (cell delays) and of the extracted wires (resistance),
# and the model is written from a scene that times with those. A partition's own views already carry
# them and are read as they are.
set derated [file join $::env(FLOW_DIR) views derated_$corner]
file mkdir $derated
set parasitics [file join $derated $design.spef]
write_spef $parasitics
set libraries [concat [list [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_[dict get $::corners $corner cells].lib]] \
  [dict get $::macro_libs $corner]]
foreach side {early late} {
  set cell_factor [dict get $::derates $side cell_delay]
  set net_factor [dict get $::derates $side net_delay]
  set scene_libraries($side) {}
  foreach library $libraries {
    if {[info exists ::partition_master] && [file tail $library] eq "${::partition_master}_$corner.lib"} {
      lappend scene_libraries($side) $library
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

set views [file join $::env(FLOW_DIR) views]
write_timing_model -scene derated -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
file delete -force $derated
