proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "liberty_vs_layout: $name is not set"
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Worst path end from or to a port, or nothing
proc worst_end {direction port delay} {
  set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end $ends {
    if {![$end is_unconstrained]} {
      return $end
    }
  }
  return ""
}

# Setup and hold requirement of an input port against the clock pin, and an output port's clock-to-output,
# one line each. A requirement counts the port's own data delay, the check and the clock's delay to the
# capturing pin, so that the port's budget drops out.
proc report_ports {out} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    foreach {delay check} {max setup min hold} {
      set end [worst_end from [get_ports $port] $delay]
      if {$end eq ""} {
        puts $out "port $port $check none"
        continue
      }
      # A maximum-delay exception has no clock-pin requirement to compare.
      if {[$end is_path_delay]} {
        puts $out "port $port $check exception"
        continue
      }
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clock [get_name [$end target_clk]]
      if {$check eq "setup"} {
        set figure [expr {$data + [$end margin] - [$end target_clk_delay]}]
      } else {
        set figure [expr {[$end target_clk_delay] + [$end margin] - $data}]
      }
      puts $out "port $port $check [ns $figure] $clock"
    }
  }
  report_outputs $out ""
}

proc report_outputs {out suffix} {
  foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    foreach {delay check} [list max clock_to_output_max$suffix min clock_to_output_min$suffix] {
      set end [worst_end to [get_ports $port] $delay]
      if {$end eq ""} {
        puts $out "port $port $check none"
        continue
      }
      set clock [get_name [$end target_clk]]
      puts $out "port $port $check [ns [$end data_arrival_time]] $clock"
    }
  }
}

set side [setting LVL_SIDE]
set corner [setting LVL_CORNER]
set top [setting LVL_TOP]
set data_slew [setting LVL_DATA_SLEW]
set clock_slew [setting LVL_CLOCK_SLEW]
set load [setting LVL_LOAD]
set constraints [setting LVL_SDC_OUT]
set out [open [setting LVL_OUT] w]

foreach file [setting LVL_LEFS none] {
  if {$file ne "none"} {
    read_lef $file
  }
}
foreach file [setting LVL_LIBS] {
  if {![file isfile $file]} {
    error "liberty_vs_layout: $file is missing"
  }
  read_liberty $file
}

if {$side eq "layout"} {
  # LAYOUT SESSION
  # The routed netlist on sign-off's extraction, with the level's constraints as the views are written
  # from them: no port drivers, and the corner's long-life derates.
  foreach file [list [setting LVL_NETLIST] [setting LVL_SPEF] [setting LVL_SDC]] {
    if {![file isfile $file]} {
      error "liberty_vs_layout: $file is missing"
    }
  }
  read_verilog [setting LVL_NETLIST]
  link_design $top
  read_spef [setting LVL_SPEF]
  set ::env(TRF_ABSTRACT) 1
  set ::env(TRF_CORNER) $corner
  set ::clock_tree_built 1
  rename set_timing_derate sdc_set_timing_derate
  proc set_timing_derate {args} {
    if {"-cell_delay" in $args} {
      dict set ::cell_derates [expr {"-early" in $args ? "-early" : "-late"}] [lindex $args end]
    }
    sdc_set_timing_derate {*}$args
  }
  read_sdc [setting LVL_SDC]
  set_propagated_clock [all_clocks]
} else {
  # LIBERTY SESSION
  # The level's cell alone in a wrapper with the same ports, under the constraints that the layout
  # session wrote back. A hand-off view carries the derates in its arcs, so the session's are set to one.
  # A flow view keeps them, as the next level reads it.
  set cell [lindex [get_lib_cells */$top] 0]
  if {$cell eq ""} {
    error "liberty_vs_layout: no Liberty cell $top"
  }
  set buses {}
  set ports {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set ports $bus $direction
    } elseif {![dict exists $buses $name]} {
      dict set ports $name $direction
    }
  }
  set wrapper [file join [file dirname [setting LVL_OUT]] ${top}_wrapper.v]
  set file [open $wrapper w]
  puts $file "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name direction} $ports {
    if {[dict exists $buses $name]} {
      set bits [dict get $buses $name]
      puts $file "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
  }
  puts $file "  $top u_$top ([join [lmap name [dict keys $ports] { string cat .$name ($name) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_wrapper
  if {![file isfile $constraints]} {
    error "liberty_vs_layout: $constraints is missing"
  }
  # Port budgets that count from a register's clock pin count from the clock edge here, since the
  # figures compared leave the budget out.
  set file [open $constraints]
  set text [read $file]
  close $file
  regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text {} text
  regsub -all -line {^current_design .*$} $text {} text
  set local [file join [file dirname [setting LVL_OUT]] ${top}_liberty.sdc]
  set file [open $local w]
  puts -nonewline $file $text
  close $file
  read_sdc $local
  if {[setting LVL_CELL_DERATES] eq "unit"} {
    foreach side {-early -late} {
      set_timing_derate $side -cell_delay 1.0
      set_timing_derate $side -net_delay 1.0
    }
  }
}

# POINT OF COMPARISON
# One input slew on every data port, one on the clock ports and one load on every output.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set data_ports [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_input_transition $data_slew $data_ports
set_input_transition $clock_slew [get_ports $clock_ports]
set_load $load [all_outputs]
if {$side eq "layout"} {
  write_sdc -no_timestamp $constraints
}

puts $out "session $side level $top corner $corner data_slew $data_slew clock_slew $clock_slew load $load"
report_ports $out

# A Liberty arc takes one derate, so a view's clock-to-output arcs may carry the cell derate on their
# wires too. The layout's figures with that derate on the wires bound the view from the other side.
if {$side eq "layout"} {
  dict for {flag factor} $::cell_derates {
    sdc_set_timing_derate $flag -net_delay $factor
  }
  report_outputs $out _cell_derate
}
close $out
puts "liberty_vs_layout: $side $top $corner written to [setting LVL_OUT]"
