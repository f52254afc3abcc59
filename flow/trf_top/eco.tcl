# ECO
# The routed tree of clk spreads over 0.5 ns, against its bound of 0.3 ns on placement estimates. The late
# end lies behind the clock gates, whose branches run through the channels and came out about twice as
# slow as estimated, so buffers there grow one size where no sink below them is early.
set clock_skew_target 0.4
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

# CLOCK NET TRANSITION
# The specification limits transition to 0.45 ns on every clock net, not only at registers. Trunks into
# the mask ring's gated branches run 2.5 mm from a channel round the partitions, and their far pins read
# up to 0.49 ns once extracted (the router's extraction reads about a sixth less). Such a pin gets a
# buffer halfway along the way that its wire takes round the partitions.
set clock_slew_aim 0.36
set clock_repeater sg13g2_buf_16

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $microns}] [expr {double($y) / $microns}]
}

# Outline of the partitions' column, in microns: west, east, and each partition's south and north.
proc partition_column {} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set west inf
  set east -inf
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin] / double($microns))}]
    set east [expr {max($east, [$box xMax] / double($microns))}]
    lappend rows [list [expr {[$box yMin] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
  }
  list $west $east $rows
}

proc inside_partition {x y column} {
  lassign $column west east rows
  if {$x <= $west || $x >= $east} {
    return 0
  }
  foreach row $rows {
    if {$y > [lindex $row 0] && $y < [lindex $row 1]} {
      return 1
    }
  }
  return 0
}

# The point halfway along the shorter way from one point to another: straight where the straight way
# stays out of the partitions, else along the east or the west strip.
proc halfway {x0 y0 x1 y1} {
  set column [partition_column]
  lassign $column west east
  set blocked 0
  for {set step 1} {$step < 20} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 20.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 20.0}]
    if {[inside_partition $x $y $column] || [inside_partition $x0 $y $column] || [inside_partition $x $y1 $column]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set strip_east [expr {$east + 10.0}]
  set strip_west [expr {$west - 10.0}]
  set strip $strip_east
  if {abs($x0 - $strip_west) + abs($x1 - $strip_west) < abs($x0 - $strip_east) + abs($x1 - $strip_east)} {
    set strip $strip_west
  }
  set legs [list [list $x0 $y0 $strip $y0] [list $strip $y0 $strip $y1] [list $strip $y1 $x1 $y1]]
  set total 0.0
  foreach leg $legs {
    lassign $leg ax ay bx by
    set total [expr {$total + abs($bx - $ax) + abs($by - $ay)}]
  }
  set left [expr {$total / 2.0}]
  foreach leg $legs {
    lassign $leg ax ay bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$left <= $length && $length > 0} {
      set share [expr {$left / $length}]
      return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
    }
    set left [expr {$left - $length}]
  }
  list $x1 $y1
}

proc repeat_slow_clock_pins {} {
  set repeated 0
  foreach port $::clock_ports {
    foreach net [clock_network_nets $port] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {![string is double -strict $slew] || $slew <= $::clock_slew_aim} continue
        set location [halfway {*}[pin_location $driver] {*}[pin_location $iterm]]
        set name [$net getName]_repeater
        insert_buffer -buffer_cell $::clock_repeater -load_pins [list [$iterm getName]] -location $location \
          -buffer_name $name -net_name $name
        puts [format "eco: %s at %.3f ns gets a repeater at %.1f %.1f" [$iterm getName] $slew {*}$location]
        incr repeated
      }
    }
  }
  return $repeated
}

# Registers more than the window ahead of the latest sink come from leaf buffers with short branches.
# Such a leaf buffer, when it drives registers alone and none of them would pass the latest sink, gets
# a buffer ahead of its input.
set clock_window 0.45
set clock_delay_buffer sg13g2_buf_4
set clock_delay_step 0.12

proc slow_early_clock_sinks {} {
  set sinks [clock_sinks]
  set latest 0.0
  set leaves {}
  dict for {name sink} $sinks {
    lassign $sink arrival path memory
    set latest [expr {max($latest, $arrival)}]
    if {[llength $path]} {
      dict lappend leaves [[lindex $path 0] getName] $arrival
    }
  }
  set early [expr {$latest - $::clock_window}]
  set delayed 0
  dict for {name arrivals} $leaves {
    set leaf [[ord::get_db_block] findInst $name]
    if {![is_buffer [$leaf getMaster]]} continue
    if {[tcl::mathfunc::min {*}$arrivals] >= $early} continue
    if {[tcl::mathfunc::max {*}$arrivals] + $::clock_delay_step > $latest} continue
    set registers_only 1
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_clock_cell [[$iterm getInst] getMaster]]} {
        set registers_only 0
      }
    }
    if {!$registers_only} continue
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list $name/A] -buffer_name ${name}_delay \
      -net_name ${name}_delay
    incr delayed
  }
  puts [format "eco: clk sinks up to %.3f ns, %d leaf buffers delayed" $latest $delayed]
  return $delayed
}

# FLAT CLOCK BALANCE
# The skew target covers every register of the block, and the partitions' registers sit 1.3 to 1.6 ns
# behind their clk pins. The tree builder balanced the pins by the clock-tree arcs of the partition's views
# on estimates, and once routed the partitions' registers came out up to 0.2 ns ahead of the top's, for a
# flat skew of 0.86 ns. Each partition's branch gets buffers ahead of its pin until its earliest register
# is within half a buffer of the top's earliest. No more, because every buffer there delays the
# partition's outputs, whose paths to the top's registers are the longest of the top.
set partition_branch_buffer sg13g2_buf_8
set partition_branch_limit 6
set partition_branch_step 0.12

# Late arrivals at each partition's flip-flops, from the partition's own routed layout at this corner.
proc partition_clock_range {corner} {
  set file [open [file join $::env(PART_VIEWS) ${::partition_master}_clock_$corner.txt]]
  set range [dict create {*}[read $file]]
  close $file
  list [dict get $range late_min_ns] [dict get $range late_max_ns]
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Late arrival of clk at a pin in one scene.
proc scene_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival of clk at [get_full_name $pin] in $scene"
  }
  return $late
}

proc top_register_range {scene} {
  set arrivals {}
  dict for {name sink} [clock_sinks] {
    if {![lindex $sink 2]} {
      lappend arrivals [scene_arrival [get_pins $name] $scene]
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Each partition's registers, as clk pin arrival plus the partition's own range.
proc partition_register_ranges {scene corner} {
  lassign [partition_clock_range $corner] inside_min inside_max
  set ranges {}
  foreach iterm [partition_clock_pins] {
    set arrival [scene_arrival [get_pins [$iterm getName]] $scene]
    dict set ranges [[$iterm getInst] getName] [list [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
  }
  return $ranges
}

# One buffer between a partition's clk pin and its driver; the pin's antenna diode stays on the pin's net.
proc delay_partition_branch {iterm} {
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [$load getName]
    }
  }
  set name [[$iterm getInst] getName]_clk_branch
  insert_buffer -buffer_cell $::partition_branch_buffer -load_pins $loads -buffer_name $name -net_name $name
}

proc balance_partition_branches {} {
  set inserted 0
  for {set round 1} {$round <= $::partition_branch_limit} {incr round} {
    lassign [top_register_range slow] top_min top_max
    set moved 0
    dict for {name range} [partition_register_ranges slow slow] {
      lassign $range low high
      if {$low >= $top_min - $::partition_branch_step / 2.0} continue
      delay_partition_branch [[ord::get_db_block] findITerm $name/clk]
      incr moved
    }
    puts [format "eco: top registers %.3f to %.3f ns, %d partition branches delayed" $top_min $top_max $moved]
    if {!$moved} break
    incr inserted $moved
  }
  return $inserted
}

# Flat arrival ranges of the top's registers and each partition's, by corner.
proc report_flat_clock {report} {
  set out [open $report w]
  puts $out "scene sinks min_ns max_ns"
  foreach {scene corner} {slow slow fast fast} {
    lassign [top_register_range $scene] low high
    set flat_low $low
    set flat_high $high
    puts $out [format "%s top %.3f %.3f" $scene $low $high]
    dict for {name range} [partition_register_ranges $scene $corner] {
      lassign $range low high
      puts $out [format "%s %s %.3f %.3f" $scene $name $low $high]
      set flat_low [expr {min($flat_low, $low)}]
      set flat_high [expr {max($flat_high, $high)}]
    }
    puts $out [format "%s flat %.3f %.3f spread %.3f" $scene $flat_low $flat_high [expr {$flat_high - $flat_low}]]
  }
  close $out
  set file [open $report]
  puts [read $file]
  close $file
}

proc route_changes {} {
  detailed_placement
  global_route -end_incremental
  # FILL
  clear_fill_for_route
  set report [file join $::env(FLOW_DIR) reports 6_1_eco_drc.rpt]
  detailed_route -output_drc $report -verbose 1
  puts "eco: [router_markers $report] router markers"
  extract_with_fill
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

remove_plain_fillers $filler_cells
global_route -start_incremental
# New clock nets read unrouted, so the repeaters are routed and extracted before the tree is balanced.
if {[repeat_slow_clock_pins]} {
  rule_clock_trunks $clock_ports $clock_trunk_rule
  keep_trunks_on_layers $clock_ports $clock_trunk_layers
  route_changes
  global_route -start_incremental
}
for {set round 1} {$round <= 2} {incr round} {
  if {![speed_late_clock_sinks]} break
}
set delayed 0
for {set round 1} {$round <= 2} {incr round} {
  set count [slow_early_clock_sinks]
  incr delayed $count
  if {!$count} break
}
incr delayed [balance_partition_branches]
if {$delayed} {
  rule_clock_trunks $clock_ports $clock_trunk_rule
  keep_trunks_on_layers $clock_ports $clock_trunk_layers
}
repair_timing -setup -setup_margin $eco_setup_margin
# The open extractor reads only a wholly routed layout, so the repairs are routed before it runs again.
route_changes

# The shift mode joins for the rest. Its scan_en is free in the flow, so that only there the slews of the
# scan-enable nets are seen, which the functional mode holds constant, and hold repair sees the scan
# paths of the moved clocks. Setup is repaired before, because shift setup is not met by design while
# scan_en is free.
read_mode_constraints shift
define_mode_scenes shift
set_mode func_slow
extract_with_fill
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin {*}[tool_case_port_options]
route_changes

# Port budgets count from the mean clock arrival, which the balance above moved, so the constraints
# are read again on the routed tree before hold is repaired.
reread_constraints {func shift}
extract_with_fill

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
# CLOCK NET TRANSITION ON THE ROUTED TREE
# The balance and the reroutes since the first pass can slow a clock pin past the aim (top-24: four leaf
# inputs of gated branches at up to 0.68 ns), so the pass runs once more on the routed tree.
global_route -start_incremental
if {[repeat_slow_clock_pins]} {
  rule_clock_trunks $clock_ports $clock_trunk_rule
  keep_trunks_on_layers $clock_ports $clock_trunk_layers
}
route_changes

# LAST SETUP REPAIR
# Hold repair and the reroutes take back some of the setup slack that the first repair won, and shift
# setup cannot be repaired while scan_en is free. For this repair alone both test controls are held at 0
# in the shift scenes, whose 50 ns period then leaves only functional paths to mend. Hold is checked
# again once they are free.
proc test_controls_held {value} {
  foreach corner $::timing_corners {
    set_mode shift_$corner
    if {$value eq "free"} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    } else {
      set_case_analysis $value [get_ports {scan_en test_mode}]
    }
  }
  set_mode func_slow
}

proc worst_setup {} {
  tcl::mathfunc::min {*}[lmap scene [get_scenes] { sta::worst_slack -max -scene [$scene name] }]
}

# Repair on global routes gained nothing here (top-20: every move taken back, -0.317 ns), so the last
# repair reroutes and extracts in rounds. It works on the router's extraction, which read the merge paths
# about 0.18 ns better than sign-off's rules, and without fill, because it would route into the fill.
# The fill comes out for it and is drawn again in full, and its margins cover both.
# The fill round the nets of the hold repairs is drawn first, since on top-22 that redraw alone took
# setup from over 0.05 ns to -0.035 ns after the decision.
set eco_routed_setup_floor 0.1
set eco_routed_setup_margin 0.3
set eco_routed_hold_margin 0.08

redraw_fill $fill_windows
set fill_windows {}
set fill_snapshot [fill_pin_snapshot]
extract_with_fill
test_controls_held 0
if {[worst_setup] < $eco_routed_setup_floor} {
  puts [format "eco: setup %.3f ns after hold repair, repairing on routes" [worst_setup]]
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
  # The repair keeps the rows filled as it places; left to its own filler cells it could not fill a
  # one-site gap on top-23 (DPL-0002) and undid its round.
  filler_placement $filler_cells
  tool_routed_setup_repair [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules] \
    $eco_routed_setup_margin $eco_routed_hold_margin $eco_slew_margin
  remove_plain_fillers $filler_cells
  draw_fill {}
  set fill_windows {}
  set fill_snapshot [fill_pin_snapshot]
  extract_with_fill
  puts [format "eco: setup %.3f ns after the repair on routes" [worst_setup]]
}
test_controls_held free
# LIMITS ON THE FILLED WIRES
# The repair on routes judges slew and load on the router's extraction without fill. Once the fill was
# drawn again, one data pin of top-25 (max_length9765/A, 442 um of wire from u_mask_ring.word[52]) read
# 0.902 ns against its limit of 0.9 ns. Slew and load are therefore checked once more on the filled
# extraction, and where any pin misses, repaired with the ECO's margin and rerouted; the fill round the
# change is drawn again at the end of the stage. Hold is checked after it.
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {\(VIOLATED\)} $text
}

redraw_fill $fill_windows
set fill_windows {}
set fill_snapshot [fill_pin_snapshot]
extract_with_fill
set violations [limit_violations]
if {$violations} {
  puts "eco: $violations pins over their slew or load limit on the filled wires, repairing"
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin {*}[tool_case_port_options]
  route_changes
  test_controls_held 0
  puts [format "eco: setup %.3f ns after the limit repair" [worst_setup]]
  test_controls_held free
}

if {[worst_hold] < $eco_hold_margin} {
  puts [format "eco: hold %.3f ns after the last setup repair, repairing again" [worst_hold]]
  global_route -start_incremental
  repair_limits_and_hold
  route_changes
}

report_flat_clock [file join $::env(FLOW_DIR) reports 6_1_flat_clock.txt]
filler_placement $filler_cells
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators
