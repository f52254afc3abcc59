# Flat timing of the top with its partitions' netlists, at one corner.

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

proc result {verdict figure} {
  puts "CHECK [setting FLAT_NAME] $verdict $figure $::target"
  if {$verdict ne "PASS"} {
    exit 1
  }
  exit 0
}

proc figure_of {command} {
  with_output_to_variable text $command
  set value [lindex [string trim $text] end]
  if {![string is double -strict $value]} {
    result FAIL "unread_report_of_[join $command _]"
  }
  return $value
}

set corner [setting FLAT_CORNER]
set max_latency [setting FLAT_MAX_LATENCY 5.1]
set max_skew [setting FLAT_MAX_SKEW 0.6]
set target "slack>=0,insertion<=${max_latency}ns,skew<=${max_skew}ns"

# INPUTS
set missing {}
foreach file [concat [setting FLAT_LEFS { }] [setting FLAT_LIBS] [setting FLAT_NETLISTS] [setting FLAT_SDC]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "flat_timing: missing [join $missing {, }]"
  result FAIL "missing_inputs"
}
set parasitics [list [setting FLAT_TOP_SPEF] [setting FLAT_BLOCK_SPEF]]
set unextracted {}
foreach file $parasitics {
  if {![file isfile $file]} {
    lappend unextracted $file
  }
}

# DESIGN
# LEF views are optional for timing, but some linkers want them.
foreach lef [setting FLAT_LEFS { }] {
  read_lef $lef
}
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog $netlist
}
# With LEF read, only a hierarchical link keeps the partitions' instances for read_spef -path.
if {[llength [setting FLAT_LEFS { }]]} {
  link_design -hier [setting FLAT_TOP]
} else {
  link_design [setting FLAT_TOP]
}

# CONSTRAINTS
# The top's SDC times the partitions' internal paths too; their own port budgets do not apply flat.
# Sign-off's mode variables select the functional case analysis and this corner's derates.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(TRF_CORNER) $corner
if {[llength $unextracted] == 0} {
  set ::clock_tree_built 1
}
foreach sdc [setting FLAT_SDC] {
  read_sdc $sdc
}

# PARASITICS
if {[llength $unextracted] == 0} {
  read_spef [setting FLAT_TOP_SPEF]
  foreach instance [setting FLAT_BLOCK_INSTANCES] {
    read_spef -path $instance [setting FLAT_BLOCK_SPEF]
  }
}
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [figure_of {report_worst_slack -max -digits 4}]
set setup_tns [figure_of {report_tns -max -digits 4}]
set hold_wns [figure_of {report_worst_slack -min -digits 4}]
set hold_tns [figure_of {report_tns -min -digits 4}]
with_output_to_variable annotation report_parasitic_annotation
puts "setup WNS $setup_wns ns, TNS $setup_tns ns"
puts "hold WNS $hold_wns ns, TNS $hold_tns ns"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [string trim $annotation]

# CLOCK SINKS
# Flip-flop clock pins and the macros' clock pins, each with its late arrival at this corner.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach {cells name} [setting FLAT_MACRO_CLOCK_PINS] {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $cells" *] {
    set pin [get_pins -quiet "[get_full_name $cell]/$name"]
    if {[llength $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set arrivals {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $arrival]} {
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival $name]
  }
}
if {![dict size $arrivals]} {
  result FAIL "no_clock_sinks"
}

set faults {}
set worst_latency 0.0
set worst_skew 0.0
dict for {clock list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "clock %s: %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $clock [llength $sorted] $late $late_pin $early $early_pin $skew]
  set worst_latency [expr {max($worst_latency, $late)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  if {$late > $max_latency} {
    lappend faults "clock $clock insertion [format %.3f $late] ns over $max_latency"
  }
  if {$skew > $max_skew} {
    lappend faults "clock $clock skew [format %.3f $skew] ns over $max_skew"
  }
}

# VERDICT
if {$setup_wns < 0} {
  lappend faults "setup WNS $setup_wns ns"
}
if {$hold_wns < 0} {
  lappend faults "hold WNS $hold_wns ns"
}
# A net that crosses a partition's edge takes its wires from both levels' files; a part missing counts as a miss.
foreach {kind words} {unannotated "without parasitics" {partially unannotated} "with part of their parasitics"} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    lappend faults "no count of $kind drivers in the annotation report"
  } elseif {$count > 0} {
    lappend faults "$count drivers $words"
  }
}
if {[llength $unextracted]} {
  lappend faults "no parasitics: [join $unextracted {, }] missing, so slack and latency are without wires"
}
foreach fault $faults {
  puts "FAIL: $fault"
}
set figure [format "setup=%.3f/%.3f,hold=%.3f/%.3f,insertion=%.3f,skew=%.3f" \
  $setup_wns $setup_tns $hold_wns $hold_tns $worst_latency $worst_skew]
result [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure
