# Libraries of the standard cells and of the block's macros at one corner.
proc read_views {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_[dict get $::corners $corner cells].lib]
  foreach lib [dict get $::macro_libs $corner] {
    read_liberty $lib
  }
}

# A saved stage with its constraints and wire values, ready for timing.
proc load_stage {name} {
  read_views $::env(TRF_CORNER)
  read_db [file join $::env(FLOW_DIR) $name.odb]
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc read_constraints {} {
  read_checked_sdc $::env(FLOW_SDC)
  source [file join $::env(KIT_DIR) longlife.tcl]
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

proc save_stage {name} {
  write_db [file join $::env(FLOW_DIR) $name.odb]
  write_def [file join $::env(FLOW_DIR) $name.def]
}

# Worst and total negative setup slack after placement estimates, one small file a stage.
proc report_stage_timing {name} {
  estimate_parasitics -placement
  set report [file join $::env(FLOW_DIR) reports $name.txt]
  file mkdir [file dirname $report]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]

  # the same without paths from the test controls, which sign-off holds constant in the functional mode
  set starts [all_registers -clock_pins]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend starts $port
    }
  }
  set worst [lindex [find_timing_paths -from $starts -path_delay max -sort_by_slack -group_path_count 1] 0]
  set functional [expr {$worst eq "" ? "nan" : [get_property $worst slack]}]

  set text [format "stage %s\ncorner %s\nsetup_wns_ns %.3f\nsetup_tns_ns %.3f\nhold_wns_ns %.3f\nsetup_wns_without_test_controls_ns %.3f\ninstances %d\n" \
    $name $::env(TRF_CORNER) $wns $tns $hold $functional \
    [llength [[ord::get_db_block] getInsts]]]
  set out [open $report w]
  puts -nonewline $out $text
  close $out
  puts $text
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $::env(FLOW_DIR) reports $name.paths.txt]
}
