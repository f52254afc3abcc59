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
