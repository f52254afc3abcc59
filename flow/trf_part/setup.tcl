set design trf_part

# CORNERS
# Liberty names of the standard cells and the SRAMs at each corner.
set corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
  typ  {cells typ_1p20V_25C   memories typ_1p20V_25C}
}

# MACROS
set memory_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs [lmap master $memory_masters { file join $::env(SRAM_DIR) lef $master.lef }]
set macro_libs {}
foreach corner [dict keys $corners] {
  dict set macro_libs $corner [lmap master $memory_masters {
    file join $::env(SRAM_DIR) lib ${master}_[dict get $corners $corner memories].lib
  }]
}

# ROUTING
set signal_layers Metal1-Metal5

# SCAN
# Sixteen chains on clk, on scan ports 0 to 15.
set scan_chains [list clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
set scan_limit 450

# PLACEMENT
set place_density 0.60

# REPAIR
# Setup slack that repair before the tree aims for.
set setup_margin 0.0
set hold_margin 0.03
# The ECO stage mends hold below 0.06 ns and setup below 0, because sign-off read hold up to 28 ps
# worse than the flow at the fast corner.
set eco_hold_margin 0.06
set eco_setup_margin 0.0
# SRAM inputs keep 0.1 ns more hold, because the SRAMs' hold time grows with the clock edge (up to 1.25 ns at 0.45 ns).
set sram_hold_margin 0.1
set hold_buffer_share_limit 0.10

# Cells the placement steps must not choose.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# ROUTING
# A third of each signal layer is kept back from global routing, which speeds detailed routing on
# tracks that the kit lays off the cells' grid.
set route_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set antenna_margin 10
# Decap cells go in only ahead of detailed routing, where the router sees them. Filled in after
# routing, they break rule M1.b, so the ECO fills with plain filler cells.
set route_filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SPARE CELLS
# Groups of the mix in flow/lib/spares.tcl.
set spare_groups 24
set spare_clock clk
# Inputs tied high; every other input is tied low.
set spare_tie_high {RESET_B}
# Loads of one spare tie cell, the max_fanout of the clock constraints.
set spare_tie_fanout 8
