set design trf_top

# CORNERS
set corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
  typ  {cells typ_1p20V_25C   memories typ_1p20V_25C}
}

# MACROS
# The partitions come in as the abstract of their placed layout.
set memory_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set partition_master trf_part
set macro_lefs [concat \
  [lmap master $memory_masters { file join $::env(SRAM_DIR) lef $master.lef }] \
  [list [file join $::env(PART_VIEWS) $partition_master.lef]]]
set macro_libs {}
foreach corner [dict keys $corners] {
  dict set macro_libs $corner [concat \
    [lmap master $memory_masters { file join $::env(SRAM_DIR) lib ${master}_[dict get $corners $corner memories].lib }] \
    [list [file join $::env(PART_VIEWS) ${partition_master}_$corner.lib]]]
}

# ROUTING
set signal_layers Metal1-Metal5

# SCAN
# Fifteen chains on clk and one on pclk, on scan ports 64 to 79; ports 0 to 63 belong to the partitions.
set scan_chains [list clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78} pclk {79}]
set scan_limit 450

# PLACEMENT
# The strips hold their logic at 52%, and a low density spreads it evenly along them.
set place_density 0.55

# REPAIR
# Setup slack that repair before the tree aims for.
set setup_margin 0.0
set hold_margin 0.03
# The ECO stage mends hold below 0.05 ns, because sign-off read the road outputs' hold 0.03 ns below
# the router's extraction once the clock was balanced flat, and setup below 0.5 ns, because sign-off
# read the top's long routes up to 0.42 ns slower (0.2 ns on a configuration path of run top-11).
set eco_hold_margin 0.05
set eco_setup_margin 0.5
# SRAM inputs keep 0.1 ns more hold, because the SRAMs' hold time grows with the clock edge (up to 1.25 ns at 0.45 ns).
set sram_hold_margin 0.1
set hold_buffer_share_limit 0.10

# Cells the placement steps must not choose.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# ROUTING
# The strips beside the partitions are narrow, so only Metal1 keeps a share back from global routing.
# With 0.3 on every layer the east strip overflowed by a third.
set route_adjustments {Metal1 0.3 Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set antenna_margin 10
# Decap cells go in only ahead of detailed routing, where the router sees them. Filled in after
# routing, they break rule M1.b, so the ECO fills with plain filler cells.
set route_filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SPARE CELLS
# Groups of the mix in flow/lib/spares.tcl.
set spare_groups 16
set spare_clock clk
# Inputs tied high; every other input is tied low.
set spare_tie_high {RESET_B}
# Loads of one spare tie cell, the max_fanout of the clock constraints.
set spare_tie_fanout 8
