# The macro inside the named wrapper instance.
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Area in um2 of cells and macros, with every plain flop counted as its scan twin.
proc placed_area_with_scan {} {
  set db [ord::get_db]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
      set master [$db findMaster [dict get $::scan_twins $name]]
    }
    set total [expr {$total + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $total
}

# Routing tracks on the cells' grid for Metal1 to Metal5, the kit's pitches above.
proc make_block_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# The largest point of the grid from origin in steps of step that is not above value.
proc snap_down {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# A hardened partition, an instance of a block master by its own name.
proc find_partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no partition $name"
  }
  return $inst
}

# A hard placement blockage over a macro and its halo, so that global placement keeps cells off it.
proc block_macro_halo {inst halo} {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set core [[ord::get_db_block] getCoreArea]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# The abstract of a partition carries no antenna values, so a net across its edge can break the rule in
# the GDS while the router's check passes. A diode goes beside each input of each partition and beside
# each gate that a partition drives. Returns the count.
proc protect_partition_pins {master diode} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cell [$db findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [iterm_centre $iterm] x y
        set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [ord::microns_to_dbu 12] : [$box xMax] + [ord::microns_to_dbu 12]}]
        add_diode $block $cell $net $x $y [incr count]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
          lassign [[$load getInst] getLocation] x y
          add_diode $block $cell $net $x $y [incr count]
        }
      }
    }
  }
  return $count
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A reset tree's nets are kept as built, and take the diode with the flag lifted for the moment.
proc add_diode {block cell net x y number} {
  set inst [odb::dbInst_create $block $cell "partition_diode_$number"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
