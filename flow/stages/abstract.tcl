source flow/stages/start.tcl

# Views are written from constraints without port drivers, one corner a session.
set ::env(TRF_ABSTRACT) 1
set ::clock_tree_built 1
load_stage 6_1_eco
tool_extract_for_timing [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]

set views [file join $::env(FLOW_DIR) views]
file mkdir $views
set corner $::env(TRF_CORNER)
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
