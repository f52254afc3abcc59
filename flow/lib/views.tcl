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
  source_wire_values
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

# TIMING AT BOTH CORNERS
# One scene for each mode and corner. Each corner reads the constraints in a mode of its own, because
# the long-life derates differ between the corners and belong to the constraints.
set timing_corners {slow fast}

proc corner_libraries {corner} {
  concat [list [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_[dict get $::corners $corner cells].lib]] \
    [dict get $::macro_libs $corner]
}

proc scene_name {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

proc mode_sdc {mode} {
  expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}
}

proc read_corner_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach corner $::timing_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
  }
}

# SRAM clock pins, where the flow asks more hold than sign-off does.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::memory_masters} {
      lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
  }
  return $pins
}

proc read_mode_constraints {mode} {
  foreach corner $::timing_corners {
    set ::env(TRF_CORNER) $corner
    set_mode ${mode}_$corner
    read_checked_sdc [mode_sdc $mode]
    source [file join $::env(KIT_DIR) longlife.tcl]
    set pins [sram_clock_pins]
    if {[llength $pins]} {
      set_clock_uncertainty -setup 0.2 $pins
      set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $pins
    }
  }
}

proc define_mode_scenes {mode} {
  foreach corner $::timing_corners {
    define_scene [scene_name $mode $corner] -mode ${mode}_$corner -liberty [corner_libraries $corner]
  }
}

# A saved stage timed in the given modes at both corners.
proc load_corners {name modes} {
  read_corner_views
  read_db [file join $::env(FLOW_DIR) $name.odb]
  foreach mode $modes {
    read_mode_constraints $mode
    define_mode_scenes $mode
  }
  set_mode [lindex $modes 0]_slow
  source_wire_values
  set_routing_layers -signal $::signal_layers
}

# The constraints again, once the tree stands, so that port budgets count from the mean arrival.
proc reread_constraints {modes} {
  set ::clock_tree_built 1
  foreach mode $modes {
    read_mode_constraints $mode
  }
  set_mode [lindex $modes 0]_slow
}

# Worst setup and hold slack of each scene, and the hold cells' share of the cell area.
proc report_corner_timing {name} {
  set report [file join $::env(FLOW_DIR) reports $name.txt]
  set paths [file join $::env(FLOW_DIR) reports $name.paths.txt]
  file delete $paths
  set out [open $report w]
  puts $out "stage $name"
  foreach scene [get_scenes] {
    set scene_name [$scene name]
    puts $out [format "%s setup_wns_ns %.3f" $scene_name [sta::worst_slack -max -scene $scene_name]]
    puts $out [format "%s setup_tns_ns %.3f" $scene_name [sta::total_negative_slack -max -scene $scene_name]]
    puts $out [format "%s hold_wns_ns %.3f" $scene_name [sta::worst_slack -min -scene $scene_name]]
    puts $out [format "%s hold_tns_ns %.3f" $scene_name [sta::total_negative_slack -min -scene $scene_name]]
  }
  lassign [cell_areas] cells hold
  puts $out [format "cell_area_um2 %.1f" $cells]
  puts $out [format "hold_cell_area_um2 %.1f" $hold]
  puts $out [format "hold_cell_share %.4f" [expr {$cells > 0 ? $hold / $cells : 0}]]
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  close $out
  set file [open $report]
  puts [read $file]
  close $file
  foreach scene [get_scenes] {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes [$scene name] -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} >> $paths
    }
  }
}

# Area of standard cells without fill, and of those that hold repair added.
proc cell_areas {} {
  set cells 0.0
  set hold 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  list $cells $hold
}

# The platform's wire values give a via cut a tenth of the resistance that the kit's technology LEF
# states and sign-off extracts with (2 against 20 ohm on Via1), which hid slow routed paths. The cuts
# take the LEF's values back, for estimates and for extraction alike.
proc source_wire_values {} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      dict set cuts [$layer getName] [$layer getResistance]
    }
  }
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  dict for {name ohms} $cuts {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}
