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
set mode [setting FLAT_MODE func]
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
# Sign-off's mode variables select the mode's case analysis and this corner's derates.
set ::env(SIGNOFF_MODE) $mode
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
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts "setup WNS $setup_wns ns, TNS $setup_tns ns"
puts "hold WNS $hold_wns ns, TNS $hold_tns ns"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# TRANSITION
# The constraints' limits at every pin, 0.9 ns on data and 0.45 ns on clock paths. The timer reports the
# pin of least slack, with its limit, and each violator.
with_output_to_variable text {report_check_types -max_slew -digits 4}
set slew_worst ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
    set slew_worst [list $pin $limit $slew $slack]
    break
  }
}
if {$slew_worst eq ""} {
  puts $text
  result FAIL "unread_transition_report"
}
with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
set slew_violators [regexp -all -line {\(VIOLATED\)\s*$} $text]
lassign $slew_worst pin limit slew slack
puts [format "transition worst slack %.4f ns at %s (%.4f ns against %.4f ns), %d pins over their limit" \
  $slack $pin $slew $limit $slew_violators]

# ANNOTATION
# The timer counts a driver whose net has no load (an unread input port) as unannotated, although
# extraction has no wire to give it. Such drivers are printed apart, and every other one is a miss.
proc load_count {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    return -1
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  with_output_to_variable text {report_net $net}
  if {![regexp {Number of loads: (\d+)} $text -> count]} {
    return -1
  }
  return $count
}

# BOUNDARY NETS
# The annotation report can take a net that crosses a partition's edge as annotated with one side of it
# missing, so both sides of every partition pin are looked up in their own files.
proc spef_nets {file} {
  set names {}
  set nets {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
      dict set names "*$index" $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set nets [string map {\\ {}} $name] 1
    }
  }
  close $channel
  return $nets
}

proc flat_terminals {net} {
  with_output_to_variable text {report_net $net}
  if {![regexp {Number of drivers: (\d+)} $text -> drivers] || ![regexp {Number of loads: (\d+)} $text -> loads]} {
    return -1
  }
  return [expr {min($drivers, $loads)}]
}

set boundary_misses 0
if {[llength $unextracted] == 0} {
  set instances [setting FLAT_BLOCK_INSTANCES]
  set read_nets [dict create "" [spef_nets [setting FLAT_TOP_SPEF]]]
  set block_nets [spef_nets [setting FLAT_BLOCK_SPEF]]
  foreach instance $instances {
    dict set read_nets $instance $block_nets
  }
  set boundary_pins 0
  foreach instance $instances {
    foreach pin [get_pins -quiet $instance/*] {
      incr boundary_pins
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set outer [get_nets -quiet -of_objects $pin]
      set inner [get_nets -quiet $instance/$port]
      set flat [expr {[llength $outer] ? $outer : $inner}]
      if {![llength $flat]} {
        continue
      }
      set loaded [flat_terminals $flat]
      if {$loaded < 0} {
        puts "boundary: no report of net [get_full_name $flat]"
        incr boundary_misses
        continue
      }
      if {$loaded == 0} {
        continue
      }

      # Each side needs its own wires where it has a cell pin or a port of its own.
      set sides {}
      if {[llength $inner] && [llength [get_pins -quiet -of_objects $inner]]} {
        lappend sides $instance $port
      }
      if {[llength $outer]} {
        set own [llength [get_ports -quiet -of_objects $outer]]
        foreach leaf [get_pins -quiet -of_objects $outer] {
          set name [get_full_name $leaf]
          set below 0
          foreach other $instances {
            if {[string match "$other/*" $name]} {
              set below 1
            }
          }
          incr own [expr {!$below}]
        }
        if {$own} {
          lappend sides "" [string map {\\ {}} [get_full_name $outer]]
        }
      }
      foreach {level name} $sides {
        if {![dict exists [dict get $read_nets $level] $name]} {
          puts "boundary: [get_full_name $pin] has no parasitics for net $name in the [expr {$level eq "" ? "top's" : "partition's"}] file"
          incr boundary_misses
        }
      }
    }
  }
  puts "boundary: $boundary_pins partition pins, $boundary_misses sides without parasitics"
}

set counts {}
set listed {}
set unloaded 0
set kind ""
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {[regexp {^Found (\d+) (.*) drivers} $driver -> count kind]} {
    puts $driver
    dict set counts $kind $count
    dict set listed $kind 0
    continue
  }
  if {$driver eq "" || $kind eq ""} {
    continue
  }
  set loads [load_count $driver]
  if {$loads == 0} {
    puts "unloaded: $driver ($kind, no load)"
    incr unloaded
  } else {
    puts "$kind: $driver ([expr {$loads < 0 ? "unresolved" : "$loads loads"}])"
    dict incr listed $kind
  }
}

# CLOCK SINKS
# Skew and insertion are judged over the flip-flops of both levels. The macros' clock pins are reported
# beside them, by their own range.
set macros {}
foreach {cells name} [setting FLAT_MACRO_CLOCK_PINS] {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $cells" *] {
    set pin [get_pins -quiet "[get_full_name $cell]/$name"]
    if {[llength $pin]} {
      dict set macros [get_full_name $pin] $pin
    }
  }
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macros [get_full_name $pin]]} {
    dict set registers [get_full_name $pin] $pin
  }
}

proc late_arrivals {pins} {
  set arrivals {}
  dict for {name pin} $pins {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength $clocks] || ![string is double -strict $arrival]} {
      continue
    }
    foreach clock $clocks {
      dict lappend arrivals [get_name $clock] [list $arrival $name]
    }
  }
  return $arrivals
}
set arrivals [late_arrivals $registers]
set macro_arrivals [late_arrivals $macros]
if {![dict size $arrivals]} {
  result FAIL "no_clock_sinks"
}

# The level that holds a sink: a partition copy by its instance path, else the top.
proc sink_level {name} {
  foreach instance [setting FLAT_BLOCK_INSTANCES] {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc print_ranges {clock list kind} {
  set groups {}
  foreach item $list {
    dict lappend groups [sink_level [lindex $item 1]] [lindex $item 0]
  }
  foreach level [lsort [dict keys $groups]] {
    set values [dict get $groups $level]
    puts [format "clock %s %s %s: %d, %.3f to %.3f ns" $clock $kind $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

set faults {}
set worst_latency 0.0
set worst_skew 0.0
dict for {clock list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "clock %s: %d registers, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $clock [llength $sorted] $late $late_pin $early $early_pin $skew]
  print_ranges $clock $list registers
  if {[dict exists $macro_arrivals $clock]} {
    print_ranges $clock [dict get $macro_arrivals $clock] macros
  }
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
if {$slew_violators} {
  lappend faults "$slew_violators pins over their transition limit"
}
# A net that crosses a partition's edge takes its wires from both levels' files; a part missing counts as a miss.
set unannotated 0
foreach {kind words} {unannotated "without parasitics" {partially unannotated} "with part of their parasitics"} {
  if {![dict exists $counts $kind]} {
    lappend faults "no count of $kind drivers in the annotation report"
    continue
  }
  set count [dict get $listed $kind]
  incr unannotated $count
  if {$count > 0} {
    lappend faults "$count drivers $words"
  }
}
if {$boundary_misses} {
  incr unannotated $boundary_misses
  lappend faults "$boundary_misses sides of partition pins without parasitics"
}
if {[dict size $counts] == 2 && [dict get $counts unannotated] + [dict get $counts {partially unannotated}] \
    != [dict get $listed unannotated] + [dict get $listed {partially unannotated}] + $unloaded} {
  lappend faults "the annotation report names fewer drivers than it counts"
}
if {[llength $unextracted]} {
  lappend faults "no parasitics: [join $unextracted {, }] missing, so slack and latency are without wires"
}
foreach fault $faults {
  puts "FAIL: $fault"
}
set figure [format "setup=%.3f/%.3f,hold=%.3f/%.3f,transition_slack=%.3f,insertion=%.3f,skew=%.3f,unannotated=%d" \
  $setup_wns $setup_tns $hold_wns $hold_tns [lindex $slew_worst 3] $worst_latency $worst_skew $unannotated]
result [expr {[llength $faults] ? "FAIL" : "PASS"}] $figure
