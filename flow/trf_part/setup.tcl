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
