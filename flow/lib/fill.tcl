# METAL FILL
# scripts/fill.py draws the fill of Metal1 to TopMetal2 on the level's DEF, and it is kept in the database
# as fill shapes, so that the DEF and the GDS carry it. Activ fill is drawn at the GDS merge.
set fill_net_margin 10.0
set fill_strap_keepout 4.9

# The top's TopMetal2 straps as its floorplan script draws them: width, pitch and offset in microns.
proc topmetal2_strap_grid {} {
  set file [open flow/trf_top/floorplan.tcl]
  set text [read $file]
  close $file
  if {![regexp {add_pdn_stripe -grid core -layer TopMetal2 -width ([0-9.]+) -pitch ([0-9.]+) -offset ([0-9.]+)} \
      $text -> width pitch offset]} {
    error "fill: no TopMetal2 straps in flow/trf_top/floorplan.tcl"
  }
  list $width $pitch $offset
}

# Bands of the partition, in DBU from its lower edge, that no TopMetal2 strap of the top comes near at any
# of the four placements. pdngen alternates VDD and VSS straps, so one comes every half pitch from the
# core's lower edge plus the offset. The placements repeat the top's floorplan from the derived outline.
proc topmetal2_lanes {} {
  source $::env(FLOW_OUTLINE)
  lassign [topmetal2_strap_grid] width pitch offset
  set row [ord::dbu_to_microns [[find_site CoreSite] getHeight]]
  set bottom $outline_margin_y
  set height [expr {$outline_part_core_height + 2 * $outline_margin_y}]
  set column_y [expr {$bottom + $outline_south_height + $outline_channel}]
  set step [expr {$pitch / 2.0}]
  set reach [expr {$width / 2.0 + $::fill_strap_keepout}]

  set blocked {}
  foreach p {0 1 2 3} {
    set y [snap_down [expr {$column_y + $p * ($height + $outline_channel)}] $row $bottom]
    set centre [expr {$bottom + $offset - $y}]
    set centre [expr {$centre - ceil(($centre + $reach) / $step) * $step}]
    for {} {$centre - $reach < $height} {set centre [expr {$centre + $step}]} {
      lappend blocked [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
    }
  }

  set lanes {}
  set low 0.0
  foreach band [lsort -real -index 0 $blocked] {
    lassign $band from to
    if {$from > $low} {
      lappend lanes [list [ord::microns_to_dbu $low] [ord::microns_to_dbu [expr {min($from, $height)}]]]
    }
    set low [expr {max($low, $to)}]
  }
  if {$low < $height} {
    lappend lanes [list [ord::microns_to_dbu $low] [ord::microns_to_dbu $height]]
  }
  return $lanes
}

# Clock and supply nets, partitions, TopMetal2 lanes and redraw windows for scripts/fill.py, in DBU.
# Routing layers on which a master has pin or obstruction shapes, by name.
proc master_layers {master} {
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [$box getTechLayer]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [$box getTechLayer]
      }
    }
  }
  set names {}
  foreach layer $layers {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  lsort -unique $names
}

proc write_fill_guide {path windows} {
  set out [open $path w]
  foreach port $::clock_ports {
    foreach net [clock_network_nets $port] {
      puts $out "clock [$net getName]"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      puts $out "supply [$net getName]"
    }
  }
  foreach name {VDD! VSS! VDDARRAY!} {
    puts $out "supply $name"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::partition_master] && [[$inst getMaster] getName] eq $::partition_master} {
      set box [$inst getBBox]
      puts $out "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  # The SRAMs take no fill over their outline on the layers that they draw on (pins and obstructions,
  # Metal1 to Metal4): fill between the array's own shapes would couple to its lines, which its timing
  # views do not know, and the router read such fill of top-26 as 1,022 shorts against the SRAMs'
  # obstructions. The layers above them stay open to fill.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::memory_masters} continue
    set box [$inst getBBox]
    foreach layer [master_layers $master] {
      puts $out "block_layer $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  if {![info exists ::partition_master]} {
    foreach lane [topmetal2_lanes] {
      puts $out "lane [lindex $lane 0] [lindex $lane 1]"
    }
  }
  foreach window $windows {
    puts $out "window $window"
  }
  close $out
}

# Draws fill everywhere, or only in the given windows (x1 y1 x2 y2 in DBU), and removes fill that an
# earlier draw left too near a wire.
proc draw_fill {windows} {
  set dir [file join $::env(FLOW_DIR) fill]
  file mkdir $dir
  set def [file join $dir level.def]
  set guide [file join $dir guide.txt]
  set result [file join $dir fill.txt]
  write_def $def
  write_fill_guide $guide $windows

  set command [list $::env(PYTHON_EXE) scripts/fill.py --def $def --map [file join $::env(PLATFORM_DIR) sg13g2.map] \
    --guide $guide --out $result --threads $::env(THREADS) --lef $::env(TECH_LEF) --lef $::env(CELL_LEF) \
    --gds [file join $::env(PLATFORM_DIR) gds sg13g2_stdcell.gds]]
  foreach lef $::macro_lefs {
    lappend command --lef $lef
  }
  foreach master $::memory_masters {
    lappend command --gds [file join $::env(SRAM_DIR) gds $master.gds] --macro $master
  }
  if {![info exists ::partition_master]} {
    lappend command --lanes-only
  }
  set start [clock seconds]
  puts [exec {*}$command 2>@ stderr]
  lassign [load_fill $result] added removed
  puts "fill: $added shapes added, $removed removed in [expr {[clock seconds] - $start}] s"
  file delete $def
}

proc load_fill {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  set stale {}
  set added 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line kind layer x1 y1 x2 y2
    if {$kind eq "fill"} {
      odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr added
    } elseif {$kind eq "remove"} {
      dict set stale "$layer $x1 $y1 $x2 $y2" 1
    } else {
      error "fill: cannot read '$line' in $path"
    }
  }
  set removed 0
  if {[dict size $stale]} {
    foreach fill [$block getFills] {
      set box [$fill getRect]
      if {[dict exists $stale "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]} {
        odb::dbFill_destroy $fill
        incr removed
      }
    }
  }
  list $added $removed
}

# FILL IN ECO ROUNDS
# Where each signal net's pins stand: instance, master, place and orientation of every pin.
proc fill_pin_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Takes out the fill near every net whose pins changed or moved since the snapshot, and returns the
# windows (net boxes grown by the margin) for the redraw after routing.
proc clear_fill_near_changed_nets {snapshot} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $::fill_net_margin]
  set windows {}
  dict for {name pins} [fill_pin_snapshot] {
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $pins} continue
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 == inf} continue
    lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }

  # Windows are looked up through buckets of 100 um, since a round can change thousands of nets.
  set size [ord::microns_to_dbu 100.0]
  set buckets {}
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    for {set bx [expr {($x1 - $size) / $size}]} {$bx <= $x2 / $size} {incr bx} {
      for {set by [expr {($y1 - $size) / $size}]} {$by <= $y2 / $size} {incr by} {
        dict lappend buckets "$bx $by" $window
      }
    }
  }
  set removed 0
  foreach fill [$block getFills] {
    set box [$fill getRect]
    set key "[expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]"
    if {![dict exists $buckets $key]} continue
    foreach window [dict get $buckets $key] {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "fill: [llength $windows] changed nets, $removed fill shapes taken out"
  return $windows
}

# Before each incremental detailed route of an ECO: the fill near the nets changed since the last call
# goes, and its windows are kept for one redraw at the end of the stage.
proc clear_fill_for_route {} {
  lappend ::fill_windows {*}[clear_fill_near_changed_nets $::fill_snapshot]
  set ::fill_snapshot [fill_pin_snapshot]
}

proc redraw_fill {windows} {
  if {[llength $windows]} {
    draw_fill $windows
  }
}

# The partition's TopMetal2 fill stands in the lanes, which the abstract obstructs, so that the top's router
# and checks keep off it.
proc obstruct_topmetal2_lanes {lef} {
  set lanes [topmetal2_lanes]
  if {![llength $lanes]} {
    puts "fill: no TopMetal2 lanes to obstruct"
    return
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set rects "    LAYER TopMetal2 ;\n"
  foreach lane $lanes {
    append rects [format "      RECT 0 %.3f %.3f %.3f ;\n" [ord::dbu_to_microns [lindex $lane 0]] $width \
      [ord::dbu_to_microns [lindex $lane 1]]]
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {[regsub {(\n  OBS\n)} $text "\\1$rects" text] != 1 &&
      [regsub "(\nEND $::design\n)" $text "\n  OBS\n${rects}  END\\1" text] != 1} {
    error "fill: no place for the lanes in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "fill: [llength $lanes] TopMetal2 lanes obstructed in $lef"
}
