# Plain flop masters and their scan twins.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc block_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Every plain flop becomes its scan twin, with SCE on scan_en and SCD on its own D until stitching.
# The twin has more pins than the flop, which swapMaster refuses, so the instance is made anew.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [block_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [dict get $nets D]
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: its D comes straight from a tie cell or from a flop of another clock.
proc first_sync_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    set clk [$driver findITerm CLK]
    if {$clk ne "NULL" && [clock_source $clk] ne $clock} {
      return 1
    }
  }
  return 0
}

# Position along a Hilbert curve over a 1024 x 1024 grid of the core.
proc hilbert_index {x y} {
  set index 0
  for {set side 512} {$side > 0} {set side [expr {$side / 2}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Stitches the scan flops of each clock into chains along the Hilbert curve.
# chains is a list of {clock {scan port indices}}; no chain may hold more than limit flops.
proc stitch_scan_chains {chains limit report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core dx])}]
  set height [expr {double([$core dy])}]
  set twins [dict values $::scan_twins]

  # flops by clock, in curve order
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    if {[is_spare $inst]} continue  ;# SPARE CELLS stay off the chains
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set gx [expr {min(1023, int(1024 * ($x - [$core xMin]) / $width))}]
    set gy [expr {min(1023, int(1024 * ($y - [$core yMin]) / $height))}]
    dict lappend flops $clock [list [hilbert_index $gx $gy] $inst]
  }
  foreach clock [dict keys $flops] {
    if {$clock ni [dict keys $chains]} {
      error "scan: flops on clock $clock have no chain"
    }
  }

  set out [open $report w]
  puts $out "chain clock flops scan_in scan_out"
  foreach {clock ports} $chains {
    set ordered [lmap item [lsort -integer -index 0 [dict get $flops $clock]] { lindex $item 1 }]
    set count [llength $ordered]
    set number [llength $ports]
    if {$count > $limit * $number} {
      error "scan: $count flops on $clock need more than $number chains of $limit"
    }
    for {set chain 0} {$chain < $number} {incr chain} {
      set first [expr {$chain * $count / $number}]
      set last [expr {($chain + 1) * $count / $number - 1}]
      set members [lrange $ordered $first $last]

      # a chain must not end on a synchronizer's first stage
      set end [expr {[llength $members] - 1}]
      for {set spot $end} {$spot > 0 && [first_sync_stage [lindex $members $spot] $clock]} {incr spot -1} {}
      if {$spot != $end} {
        set members [concat [lreplace $members $spot $spot] [list [lindex $members $spot]]]
      }

      set port [lindex $ports $chain]
      set previous [block_net "scan_in\[$port\]"]
      foreach inst $members {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
          [$inst findITerm Q] connect $previous
        }
      }
      connect_scan_out $port $previous
      puts $out "$port $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
  }
  close $out
}

# Moves the scan output port from its constant driver onto the chain's last Q.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_out\[$port\]"
  }
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  $bterm connect $net
}

# Removes a net that nothing reads any more, with the tie cells and buffers that only drove it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}
