source flow/stages/start.tcl

# The hand-off view is written from constraints without port drivers, one corner a session, on sign-off's
# parasitics, so that it times the layout as sign-off does.
set ::env(TRF_ABSTRACT) 1
set ::clock_tree_built 1

# The long-life derates as the constraints set them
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
read_spef $::env(HANDOFF_SPEF)

# LONG-LIFE DERATES
# The model writer applies the session's derates to the setup and hold arcs, but writes the
# clock-to-output and clock-tree arcs bare. Those are scaled afterwards by the cell derate, early or
# late, which also scales their wires by the cell's factor rather than the wire's (1.10 against 1.05 late
# at the slow corner). A level's own flow views are read at the next level as they are, since the
# derates there act only on the delay arcs.
set handoff [file join $::env(FLOW_DIR) views handoff]
file mkdir $handoff
set bare [file join $handoff ${design}_${corner}_bare.lib]
write_timing_model -library_name ${design}_${corner}_derated $bare
puts [exec $::env(PYTHON) scripts/derate_views.py model $bare [file join $handoff ${design}_$corner.lib] \
  --early [dict get $::derates early cell_delay] --late [dict get $::derates late cell_delay] \
  --name ${design}_${corner}_derated]
file delete $bare
