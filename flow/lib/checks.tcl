# Reads an SDC in which every query must find something.
proc read_checked_sdc {file} {
  set ::sdc_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::sdc_plain_$query
    proc $query {args} [format {
      set found [::sdc_plain_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::sdc_misses "%1$s $args"
      }
      return $found
    } $query]
  }
  try {
    read_sdc $file
  } finally {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
      rename $query {}
      rename ::sdc_plain_$query $query
    }
  }
  if {[llength $::sdc_misses]} {
    foreach miss $::sdc_misses {
      puts "FLOW-ERROR constraint matches nothing: $miss"
    }
    error "[llength $::sdc_misses] constraints of $file match nothing"
  }
}

# An input port that drives nothing (an unread bit such as pprot) is listed too, and is no fault.
proc check_unconstrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set faults {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      puts "note: input $name drives nothing"
      continue
    }
    lappend faults $name
  }
  if {[llength $faults]} {
    puts $text
    error "[llength $faults] unconstrained endpoints"
  }
}

# Macros are placed and fixed, on the manufacturing grid, inside the core and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW-ERROR macro $name is [$inst getPlacementStatus]"
      incr faults
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "FLOW-ERROR macro $name is off the manufacturing grid"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "FLOW-ERROR macro $name lies outside the core"
      incr faults
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "FLOW-ERROR macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {$faults} {
    error "$faults macro faults"
  }
}

# Every supply pin of every instance is on a net, and each supply net is one connected grid.
# Before legal placement only the grid itself is checked, since cells do not yet sit on the rails.
proc check_supplies {{legal 1}} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "FLOW-ERROR [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "FLOW-ERROR $net: $message"
      incr faults
    }
  }
  if {$faults} {
    error "$faults supply faults"
  }
}

# Markers in a report of the router's checker; a missing report is an error, not a clean route.
proc router_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
