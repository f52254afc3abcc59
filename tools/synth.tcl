set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Keep every register of the RTL under its name, with its polarity, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_slang -top $top {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates that the RTL places stay as written.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist [file join $out $top.v]
