source flow/stages/start.tcl

# Views are written from constraints without port drivers, one corner a session.
set ::env(TRF_ABSTRACT) 1
load_stage 3_3_dplace
estimate_parasitics -placement

set views [file join $::env(FLOW_DIR) views]
file mkdir $views
set corner $::env(TRF_CORNER)
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
