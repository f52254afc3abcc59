proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock_transition: $name is not set"
  }
  return $default
}

proc result {verdict figure} {
  puts "CHECK [setting TRANSITION_NAME] $verdict $figure $::target"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set limit [setting TRANSITION_LIMIT]
set mode [setting TRANSITION_MODE func]
set corner [setting TRANSITION_CORNER slow]
set target "clock_pin_transition<=${limit}ns"

# INPUTS
set missing {}
foreach file [concat [setting TRANSITION_LEFS] [setting TRANSITION_LIBS] [setting TRANSITION_NETLIST] \
    [setting TRANSITION_SDC] [setting TRANSITION_SPEF]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "clock_transition: missing [join $missing {, }]"
  result FAIL missing_inputs
}

# DESIGN
foreach lef [setting TRANSITION_LEFS] {
  read_lef $lef
}
foreach lib [setting TRANSITION_LIBS] {
  read_liberty $lib
}
read_verilog [setting TRANSITION_NETLIST]
link_design [setting TRANSITION_TOP]

# CONSTRAINTS
# As in flat timing: sign-off's mode and corner variables, then the SDC with the long-life derates and limits.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(TRF_CORNER) $corner
set ::clock_tree_built 1
read_sdc [setting TRANSITION_SDC]

# PARASITICS
read_spef [setting TRANSITION_SPEF]
set_propagated_clock [all_clocks]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

# CLOCK NETWORK
# The timer's clock network runs from each clock's source through buffers, inverters and gates to the
# sinks. Input pins are judged, and drivers are listed beside them.
set inputs {}
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  if {![string is double -strict $slew]} {
    puts "clock_transition: no slew at $name ($slew)"
    result FAIL "unread_slew"
  }
  set cell [get_property [get_property $pin instance] ref_name]
  foreach clock $clocks {
    set entry [list $slew $name $cell]
    if {[get_property $pin direction] eq "output"} {
      dict lappend drivers [get_name $clock] $entry
    } else {
      dict lappend inputs [get_name $clock] $entry
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set slew [get_property $source slew_max]
    if {[string is double -strict $slew]} {
      dict lappend drivers [get_name $clock] [list $slew [get_full_name $source] port]
    }
  }
}
if {![dict size $inputs]} {
  result FAIL no_clock_pins
}

# Every driver of a clock net must carry the extracted wires, or its pins' transitions are too sharp.
set faults {}
set clock_drivers {}
dict for {clock list} $drivers {
  foreach entry $list {
    dict set clock_drivers [lindex $entry 1] 1
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result FAIL "unread_annotation_report"
}
set kind ""
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {[regexp {^Found \d+ (.*) drivers} $driver -> kind] || $driver eq "" || $kind eq ""} {
    continue
  }
  set clock_net [dict exists $clock_drivers $driver]
  puts "$kind: $driver[expr {$clock_net ? " (clock net)" : ""}]"
  if {$clock_net} {
    lappend faults "clock net of $driver has no or partial parasitics"
  }
}

# TRANSITIONS
set worst 0.0
set over {}
dict for {clock list} $inputs {
  set sorted [lsort -real -decreasing -index 0 $list]
  lassign [lindex $sorted 0] slew name cell
  set count 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $limit} {
      incr count
      dict set over [lindex $entry 1] $entry
    }
  }
  set worst [expr {max($worst, $slew)}]
  set driven [lsort -real -decreasing -index 0 [dict get $drivers $clock]]
  lassign [lindex $driven 0] driver_slew driver_name driver_cell
  puts [format "clock %s: %d input pins, worst %.3f ns at %s (%s), %d over %s ns; worst driver %.3f ns at %s (%s)" \
    $clock [llength $sorted] $slew $name $cell $count $limit $driver_slew $driver_name $driver_cell]
}
dict for {name entry} $over {
  lassign $entry slew name cell
  puts [format "over: %.3f ns at %s (%s)" $slew $name $cell]
}

# VERDICT
if {[dict size $over]} {
  lappend faults "[dict size $over] clock input pins over $limit ns"
}
foreach fault $faults {
  puts "FAIL: $fault"
}
puts "annotation: $unannotated unannotated drivers, $partial partially unannotated"
set figure [format "worst=%.3f,over=%d" $worst [dict size $over]]
result [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure
