proc is_clock_cell {master} {
  regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]
}

# Nets of a clock from its port down to the sinks, through buffers, inverters and clock gates.
proc clock_network_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set nets {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $nets} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_cell [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A trunk net drives only cells of the tree, never a register, SRAM or partition.
proc is_trunk_net {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_clock_cell [[$iterm getInst] getMaster]]} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

proc clock_trunk_nets {ports} {
  set trunks {}
  foreach port $ports {
    foreach net [clock_network_nets $port] {
      if {[is_trunk_net $net]} {
        lappend trunks [$net getName]
      }
    }
  }
  return $trunks
}

# Gives the long-life rule to every trunk net of the clocks and returns their names.
proc rule_clock_trunks {ports rule} {
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    error "no non-default rule $rule"
  }
  set ruled [clock_trunk_nets $ports]
  foreach name $ruled {
    assign_ndr -ndr $rule -net $name
  }
  return $ruled
}

# The router's clock layers apply only to clock nets that reach no register clock pin, and a clock gate's
# clock pin counts as one, so trunks into the gates were routed on Metal2 and Metal3. The detailed router
# also moved long trunk runs down there at the top. Each trunk net is held to the trunk layers by name.
proc keep_trunks_on_layers {ports layers} {
  set trunks [clock_trunk_nets $ports]
  tool_net_layers $trunks [join $layers -]
  puts "clock: [llength $trunks] trunk nets kept to [join $layers -]"
}

# The tree builder can leave a clock of ten registers or fewer without a tree, which sign-off fails.
# Such a clock gets one buffer at its port.
proc buffer_bare_clocks {ports buffer} {
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_cell [[$iterm getInst] getMaster]]} {
        incr direct
      }
    }
    if {$direct} {
      puts "clock: $port drives $direct sinks directly, buffering its net"
      insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name ${port}_root -net_name ${port}_root
    }
  }
}

# Earliest and latest arrival of each clock at the clock pins of its registers, and apart from them of
# its SRAMs and partitions, by scene. Clock gates sit inside the tree and are left out.
proc report_clock_arrivals {ports report} {
  set latest 0.0
  set out [open $report w]
  puts $out "clock scene sinks count min_ns max_ns spread_ns"
  foreach port $ports {
    foreach scene [get_scenes] {
      set times {registers {} macros {}}
      foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} continue
        set kind [expr {[$master isBlock] ? "macros" : "registers"}]
        with_output_to_variable text { report_arrival -scene [$scene name] -digits 4 $pin }
        if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          dict lappend times $kind $early $late
        }
      }
      dict for {kind values} $times {
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%s %s %s %d %.3f %.3f %.3f" $port [$scene name] $kind [expr {[llength $values] / 2}] \
          $low $high [expr {$high - $low}]]
        set latest [expr {max($latest, $high)}]
      }
    }
  }
  close $out
  set file [open $report]
  puts [read $file]
  close $file
  return $latest
}

proc is_buffer {master} {
  regexp {^sg13g2_buf_} [$master getName]
}

proc is_inverter {master} {
  regexp {^sg13g2_inv_} [$master getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net that feeds the asynchronous resets of the registers of a reset source, found by tracing one
# register's RESET_B back through buffers and inverters to the first cell that is neither.
proc reset_root_net {register} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register"
  }
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || !([is_buffer [$driver getMaster]] || [is_inverter [$driver getMaster]])} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "reset of $register: no root within 200 buffers"
}

# Timing-driven placement rebuffers reset and tie nets with buffers and inverter pairs. Every load goes
# back onto the root net and the buffers and inverters below it are deleted. A pin behind an odd number
# of inverters would change polarity, so it stops the flow.
proc collapse_buffer_tree {root} {
  set block [ord::get_db_block]
  set cells {}
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master] || [is_inverter $master]} {
        if {[$inst getName] in $cells} continue
        lappend cells [$inst getName]
        set output [expr {[is_buffer $master] ? "X" : "Y"}]
        lappend pending [list [[$inst findITerm $output] getNet] [expr {$parity ^ [is_inverter $master]}]]
      } elseif {$net ne $root} {
        if {$parity} {
          error "pin [$inst getName]/[[$iterm getMTerm] getName] is inverted below [$root getName]"
        }
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  foreach name $cells {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  return [llength $cells]
}

# Buffers below a net, through buffers only.
proc buffers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]] && [$inst getName] ni $found} {
        lappend found [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Roots of the asynchronous reset nets: each register's RESET_B traced back through buffers.
proc reset_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {$net in $roots} continue
    set root [reset_root_net [$inst getName]]
    if {$root ni $roots && ![is_tied $root]} {
      lappend roots $root
    }
  }
  return $roots
}

# Registers without a reset have RESET_B on a tie cell, which is no reset tree.
proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Asynchronous resets reach every register of their domain across the die, and repair strings such a
# net into a long chain of buffers (55 stages at the top). Each reset net gets a tree from the tree
# builder instead, before any repair, and its nets are kept as built.
proc build_reset_trees {} {
  set roots [reset_roots]
  set removed 0
  foreach root $roots {
    incr removed [collapse_buffer_tree $root]
  }
  puts "reset nets: $removed buffers and inverters taken out"
  clock_tree_synthesis -clk_nets [lmap root $roots { $root getName }] -buf_list $::clock_buffers \
    -root_buf $::clock_root_buffer -sink_clustering_size $::clock_cluster_size \
    -sink_clustering_max_diameter $::clock_cluster_diameter -apply_ndr none {*}[tool_tree_options $::clock_max_skew]
  unset_propagated_clock [all_clocks]

  set names {}
  foreach root $roots {
    lappend names [$root getName]
    foreach buffer [buffers_below $root] {
      lappend names [[[[ord::get_db_block] findInst $buffer] findITerm X] getNet] getName]
    }
  }
  set_dont_touch [get_nets $names]
  puts "reset trees: [llength $roots] roots, [llength $names] nets kept"
  return $names
}

# Buffers behind tie cells, through buffers only, removed.
proc remove_tie_buffers {} {
  set tie_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {[is_spare $inst]} continue  ;# SPARE CELLS: their inverters and buffers are no repair buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [$iterm getNet]
      }
    }
  }
  set removed 0
  foreach net $tie_nets {
    incr removed [collapse_buffer_tree $net]
  }
  puts "ties: $removed buffers and inverters behind tie cells"
}
