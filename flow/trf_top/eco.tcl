# ECO
# The routed tree of clk spreads over 0.8 ns, against its bound of 0.3 ns on placement estimates. The late
# end lies behind the clock gates and on the calorimeter tables' branch, so buffers there grow one size
# where no sink below them is early. Then setup, slew and hold are repaired and routed incrementally.
set clock_skew_target 0.55
set clock_speedup_floor 0.25
# The router's extraction reads the scan-enable nets optimistic: 0.81 ns where sign-off read 0.887 ns
# (top-9), and with a fifth in hand sign-off still read 0.969 ns at clock-gate enables (top-11). Repair
# keeps 30% of the slew limit in hand.
set eco_slew_margin 30

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

# Cells of the tree from a clock pin up to the port, nearest first.
proc clock_path {iterm} {
  set path {}
  while {[set inst [clock_driver $iterm]] ne ""} {
    lappend path $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return $path
}

# Late arrival of clk at the registers and SRAMs, and the earliest sink below each buffer.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master] || $master eq $::partition_master} continue
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict set sinks [get_full_name $pin] [list [get_property $pin arrival_max_rise] [clock_path $iterm] \
      [expr {$master in $::memory_masters}]]
  }
  return $sinks
}

# Every buffer on the path of a late sink grows one size, unless a sink below it is near the earliest.
proc speed_late_clock_sinks {} {
  set sinks [clock_sinks]
  set earliest inf
  set below {}
  dict for {name sink} $sinks {
    lassign $sink arrival path memory
    if {!$memory} {
      set earliest [expr {min($earliest, $arrival)}]
    }
    foreach inst $path {
      set key [$inst getName]
      if {![dict exists $below $key] || [dict get $below $key] > $arrival} {
        dict set below $key $arrival
      }
    }
  }
  set late [expr {$earliest + $::clock_skew_target}]
  set floor [expr {$earliest + $::clock_speedup_floor}]
  set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set grown {}
  dict for {name sink} $sinks {
    lassign $sink arrival path memory
    if {$arrival <= $late && !$memory} continue
    foreach inst $path {
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master] || [dict get $below [$inst getName]] < $floor} continue
      dict set grown [$inst getName] [dict get $larger $master]
    }
  }
  dict for {name master} $grown {
    replace_cell [get_cells $name] $master
  }
  puts [format "eco: clk sinks from %.3f ns, %d clock buffers grown" $earliest [dict size $grown]]
  return [dict size $grown]
}

proc route_changes {} {
  detailed_placement
  global_route -end_incremental
  set report [file join $::env(FLOW_DIR) reports 6_1_eco_drc.rpt]
  detailed_route -output_drc $report -verbose 1
  puts "eco: [router_markers $report] router markers"
  tool_extract_for_timing $::extraction_rules
}

proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack -min -scene [$scene name] }]
}

# Hold repair keeps the ECO's setup margin, because sign-off reads the long routes slower than the flow.
# Slew and load are repaired on both sides of it: taking hold cells out leaves their drivers on the whole
# wire, and hold repair sizes up loads where it takes setup slack.
proc repair_limits_and_hold {} {
  repair_design -slew_margin $::eco_slew_margin {*}[tool_case_port_options]
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
  repair_design -slew_margin $::eco_slew_margin {*}[tool_case_port_options]
}

# Hold repair also turns port buffers (input<N>, output<N>) into delay cells. Those go back to the port
# buffer's cell, since sign-off wants a buffer at every port; the other hold cells and delay cells go.
proc strip_hold_cells {} {
  set removed {}
  set restored {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set delay [string match sg13g2_dlygate* [[$inst getMaster] getName]]
    if {[regexp {^(input|output)\d+$} $name]} {
      if {$delay} {
        lappend restored $name
      }
    } elseif {$delay || [regexp {^hold\d+$} $name]} {
      lappend removed $name
    }
  }
  foreach name $restored {
    replace_cell [get_cells $name] sg13g2_buf_4
  }
  # remove_buffers without names strips every buffer, the clock trees too
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "eco: [llength $removed] hold cells taken out, [llength $restored] port buffers restored"
}

remove_fillers
global_route -start_incremental
for {set round 1} {$round <= 2} {incr round} {
  if {![speed_late_clock_sinks]} break
}
repair_timing -setup -setup_margin $eco_setup_margin

# The shift mode joins for the rest. Its scan_en is free in the flow, so that only there the slews of the
# scan-enable nets are seen, which the functional mode holds constant, and hold repair sees the scan
# paths of the moved clocks. Setup is repaired before, because shift setup is not met by design while
# scan_en is free.
read_mode_constraints shift
define_mode_scenes shift
set_mode func_slow
tool_extract_for_timing $extraction_rules
repair_design -slew_margin $eco_slew_margin {*}[tool_case_port_options]
route_changes

# HOLD CELLS ANEW
# The hold cells of the earlier stages went in on estimates, before the late clock branches were sped up,
# and many then held far more than the margin (+0.61 ns through two delay cells at u_capture1.list[110]).
# On the extracted wires all of them come out and hold is repaired afresh.
global_route -start_incremental
strip_hold_cells
repair_limits_and_hold
route_changes

# Hold repaired to its margin on global routes came out below zero once routed, so hold is mended again
# on the extracted wires.
for {set round 1} {$round <= 2 && [worst_hold] < $eco_hold_margin} {incr round} {
  puts [format "eco: hold %.3f ns once routed, repairing again" [worst_hold]]
  global_route -start_incremental
  repair_limits_and_hold
  route_changes
}
filler_placement $filler_cells
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators
