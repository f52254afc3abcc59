source flow/stages/start.tcl

# The hand-off view is written from constraints without port drivers, one corner a session, on sign-off's
# parasitics, so that it times the layout as sign-off does.
set ::env(TRF_ABSTRACT) 1
set ::clock_tree_built 1

# The long-life derates as the constraints set them
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set side [expr {"-early" in $args ? "early" : "late"}]
  set kinds [lmap kind {cell_delay net_delay} { expr {"-$kind" in $args ? $kind : [continue]} }]
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  foreach kind $kinds {
    dict set ::derates $side $kind [lindex $args end]
  }
  sdc_set_timing_derate {*}$args
}

# The lines of a list that derate_views.py wrote
proc file_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

set corner $::env(TRF_CORNER)
load_stage 6_1_eco
read_spef $::env(HANDOFF_SPEF)

# LONG-LIFE DERATES
# The model writer applies the session's derates to the setup and hold arcs, but writes the
# clock-to-output and clock-tree arcs bare. Those are scaled afterwards by the cell derate, early or
# late, which also scales their wires by the cell's factor rather than the wire's (1.10 against 1.05 late
# at the slow corner). A level's own flow views are read at the next level as they are, since the
# derates there act only on the delay arcs.
set handoff [file join $::env(FLOW_DIR) views handoff]
file mkdir $handoff
set bare [file join $handoff ${design}_${corner}_bare.lib]
write_timing_model -library_name ${design}_${corner}_derated $bare

# INPUT WIRES
# The model writer times the wire behind an input at its delay for a step, whatever the slew at the pin,
# while the session's late delay of that wire grows with the slew towards the wire's Elmore delay. Behind
# the long mask and scan inputs of the top the model thus asked less setup than the layout. Each column of
# a setup table is raised to the setup that the session asks at its data slew, with every data input at
# the same column and the clock pins at the table's first clock slew.
set axes_file [file join $handoff ${design}_${corner}_axes.txt]
set figures_file [file join $handoff ${design}_${corner}_setup.txt]
puts [exec $::env(PYTHON) scripts/derate_views.py axes $bare $axes_file]
set axes {}
foreach line [file_lines $axes_file] {
  dict set axes [lindex $line 0] [lrange $line 2 end]
  lappend clock_slews [lindex $line 1]
}
if {[llength [lsort -unique $clock_slews]] != 1} {
  error "handoff_views: the setup tables start at different clock slews"
}
set_input_transition [lindex $clock_slews 0] \
  [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]

set out [open $figures_file w]
for {set column 0} {$column < [llength [lindex [dict values $axes] 0]]} {incr column} {
  dict for {pin slews} $axes {
    set_input_transition [lindex $slews $column] [get_ports $pin]
  }
  dict for {pin slews} $axes {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay max -group_path_count 100000 \
          -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end is_path_delay] || [$end check_role] ne "setup"} continue
        set clock_pin [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
        set kind [expr {[[$end target_clk_edge] transition] eq "^" ? "setup_rising" : "setup_falling"}]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set figure [expr {($data + [$end margin] - [$end target_clk_delay]) * 1e9}]
        if {![dict exists $worst "$clock_pin $kind"] || $figure > [dict get $worst "$clock_pin $kind"]} {
          dict set worst "$clock_pin $kind" $figure
        }
      }
      dict for {key figure} $worst {
        puts $out [format "%s %s %s %d %.6f" $pin $key $edge $column $figure]
      }
    }
  }
}
close $out

# CLOCK-TO-OUTPUT
# The model writer's latest clock-to-output came out about 10 ps later than this session's timing of the same
# path on the top's scan outputs, which leave through a partition's arcs, at the tables' own points too; the
# earliest agreed. Each clock-to-output table is written again with the session's arrival at each of its
# points, without derates as the writer's arcs are, and takes the cell derate below with the others. A
# table's load counts the pin's own capacitance, so the port's load is the index less that capacitance.
set outputs_file [file join $handoff ${design}_${corner}_outputs.txt]
set arrivals_file [file join $handoff ${design}_${corner}_arrivals.txt]
puts [exec $::env(PYTHON) scripts/derate_views.py outputs $bare $outputs_file]
set tables {}
foreach line [file_lines $outputs_file] {
  lassign $line pin related kind side edge capacitance slews loads
  dict lappend tables $related [list $pin $kind $side $edge $capacitance [split $slews ,] [split $loads ,]]
}
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    sdc_set_timing_derate $side $kind 1.0
  }
}
set out [open $arrivals_file w]
dict for {related list} $tables {
  set clock ""
  foreach candidate [all_clocks] {
    if {[get_full_name [lindex [get_property $candidate sources] 0]] eq $related} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "handoff_views: no clock at $related"
  }
  set slews [lsort -real -unique [concat {*}[lmap table $list { lindex $table 5 }]]]
  set columns [tcl::mathfunc::max {*}[lmap table $list { llength [lindex $table 6] }]]
  foreach slew $slews {
    set_input_transition $slew [get_ports $related]
    foreach variant {{early rise} {early fall} {late rise} {late fall}} {
      lassign $variant side edge
      for {set column 0} {$column < $columns} {incr column} {
        set measured {}
        foreach table $list {
          lassign $table pin kind table_side table_edge capacitance table_slews loads
          set row [lsearch -real -exact $table_slews $slew]
          if {$table_side ne $side || $table_edge ne $edge || $row < 0 || $column >= [llength $loads]} continue
          set_load [expr {max(0.0, [lindex $loads $column] - $capacitance)}] [get_ports $pin]
          lappend measured [list $pin $kind $row]
        }
        foreach item $measured {
          lassign $item pin kind row
          set from [expr {$kind eq "rising_edge" ? "-rise_from" : "-fall_from"}]
          set ends [find_timing_paths $from $clock -${edge}_to [get_ports $pin] \
            -path_delay [expr {$side eq "early" ? "min" : "max"}] -unconstrained -group_path_count 1 \
            -endpoint_path_count 1]
          if {![llength $ends]} {
            error "handoff_views: no path from $related to $pin ($side $edge)"
          }
          puts $out [format "%s %s %s %s %s %d %d %.6f" $pin $related $kind $side $edge $row $column \
            [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]]
        }
      }
    }
  }
}
close $out

puts [exec $::env(PYTHON) scripts/derate_views.py model $bare [file join $handoff ${design}_$corner.lib] \
  --early [dict get $::derates early cell_delay] --late [dict get $::derates late cell_delay] \
  --name ${design}_${corner}_derated --setup-figures $figures_file --output-figures $arrivals_file]
file delete $bare $axes_file $figures_file $outputs_file $arrivals_file
