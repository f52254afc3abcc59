source flow/stages/start.tcl

load_stage 3_1_place
stitch_scan_chains $scan_chains $scan_limit [file join $::env(FLOW_DIR) reports scan_chains.txt]
save_stage 3_2_stitch
