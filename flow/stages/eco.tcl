source flow/stages/start.tcl

set ::clock_tree_built 1
load_corners 5_3_fill func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
keep_trunks_on_layers $clock_ports $clock_trunk_layers

# PARASITICS
# Decisions are taken on the extraction that sign-off makes, with the fill counted as grounded metal,
# rather than on the router's own, which read some ports of the partition up to 0.21 ns off sign-off's
# timing and the top's clock spread below it. The layout goes out as DEF, since the open extractor cannot
# read the router's database, and each scene reads its corner's file.
proc extract_with_fill {} {
  set folder [file join $::env(FLOW_DIR) eco_parasitics]
  file mkdir $folder
  write_def [file join $folder layout.def]
  set ::env(PARASITICS_LEFS) [concat $::env(TECH_LEF) $::env(CELL_LEF) $::macro_lefs]
  set ::env(PARASITICS_DEF) [file join $folder layout.def]
  set ::env(PARASITICS_RULES) [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
  set ::env(PARASITICS_FILL) 1
  set ::env(PARASITICS_OUT) $folder
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit scripts/filled_parasitics.tcl \
    >& [file join $folder extract.log]
  foreach scene [get_scenes] {
    if {![regexp {(slow|typ|fast)$} [$scene name] -> corner]} {
      error "eco: no corner in the name of scene [$scene name]"
    }
    read_spef -corner [$scene name] [file join $folder $corner.spef]
  }
}

extract_with_fill
report_corner_timing 6_0_routed

# FILL
set fill_snapshot [fill_pin_snapshot]
set fill_windows {}

source [file join $block_dir eco.tcl]

# FILL
redraw_fill $fill_windows

extract_with_fill
report_corner_timing 6_1_eco
check_supplies
save_stage 6_1_eco
