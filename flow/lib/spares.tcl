# SPARE CELLS
# Kind, master and count in each group of both levels. The kind names the instances (spare_g<group>_<kind>_<number>).
set spare_mix {
  inv       sg13g2_inv_2    2
  nand2     sg13g2_nand2_2  2
  nor2      sg13g2_nor2_2   2
  a21oi     sg13g2_a21oi_1  1
  mux2      sg13g2_mux2_1   1
  buf       sg13g2_buf_4    1
  flop      sg13g2_sdfrbp_1 1
  clockgate sg13g2_slgcp_1  1
}

proc is_spare {inst} {
  string match spare_g* [$inst getName]
}

# Spare instances of one kind of spare_mix, or of every kind, without their tie cells.
proc spare_instances {{kind ""}} {
  set pattern [expr {$kind eq "" ? "spare_g*" : "spare_g*_${kind}_*"}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc keep_spare_tie_nets {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Group centres along the Hilbert curve of the scan stitching. The placed standard cells in curve order
# are cut into as many runs of equal cell area as there are groups, so the groups follow the logic.
# Each group sits on the cell nearest the area centre of its run, which global placement kept off the
# macros and their halos.
proc spare_group_centres {count} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core dx])}]
  set height [expr {double([$core dy])}]
  set cells {}
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gx [expr {max(0, min(1023, int(1024 * ($x - [$core xMin]) / $width)))}]
    set gy [expr {max(0, min(1023, int(1024 * ($y - [$core yMin]) / $height)))}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list [hilbert_index $gx $gy] $x $y $area]
    set total [expr {$total + $area}]
  }
  if {![llength $cells]} {
    error "spares: no placed cells to spread the groups over"
  }

  set runs [lrepeat $count {}]
  set sum 0.0
  foreach cell [lsort -integer -index 0 $cells] {
    set run [expr {min($count - 1, int($count * $sum / $total))}]
    lset runs $run [concat [lindex $runs $run] [list [lrange $cell 1 3]]]
    set sum [expr {$sum + [lindex $cell 3]}]
  }

  set centres {}
  foreach run $runs {
    set area 0.0
    set moment_x 0.0
    set moment_y 0.0
    foreach cell $run {
      lassign $cell x y cell_area
      set moment_x [expr {$moment_x + $x * $cell_area}]
      set moment_y [expr {$moment_y + $y * $cell_area}]
      set area [expr {$area + $cell_area}]
    }
    set centre_x [expr {$moment_x / $area}]
    set centre_y [expr {$moment_y / $area}]
    set best ""
    set nearest inf
    foreach cell $run {
      lassign $cell x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [list $x $y]
      }
    }
    lappend centres $best
  }
  return $centres
}

# A tie net of the group for one value, with room for one more load. The net is not named as its tie
# cell, since a netlist reader refuses a cell and a net of one name.
proc spare_tie_net {group value} {
  upvar #0 spare_ties ties
  set cell [expr {$value ? "tiehi" : "tielo"}]
  set key "$group $cell"
  set number 0
  if {[dict exists $ties $key]} {
    lassign [dict get $ties $key] net loads number
    if {$loads < $::spare_tie_fanout} {
      dict set ties $key [list $net [incr loads] $number]
      return $net
    }
    incr number
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$cell] spare_g${group}_${cell}_$number]
  set net [odb::dbNet_create $block spare_g${group}_[expr {$value ? "high" : "low"}]_$number]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  $inst setDoNotTouch 1
  lappend ::spare_new $inst
  dict set ties $key [list $net 1 $number]
  return $net
}

# Groups of spare cells over the placed logic, with every input tied and every output open. The
# flip-flops clock from the level's main clock, so that they become sinks of its tree.
proc place_spare_cells {groups mix clock} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::spare_ties {}
  set ::spare_new {}
  set counts {}

  set group 0
  foreach centre [spare_group_centres $groups] {
    set first [llength $::spare_new]
    foreach {kind master count} $mix {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "spares: no master $master"
      }
      set clocked [string match sg13g2_*dfr* $master]
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block $cell spare_g${group}_${kind}_$number]
        lappend ::spare_new $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          if {$clocked && $pin eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect [spare_tie_net $group [expr {$pin in $::spare_tie_high}]]
          }
        }

        # The tree builder stops on a flop that it may not touch.
        if {!$clocked} {
          $inst setDoNotTouch 1
        }
        dict incr counts $kind
      }
    }

    # in a short row at the centre, for detailed placement to legalise with the rest
    set members [lrange $::spare_new $first end]
    lassign $centre x y
    set left [expr {$x - [tcl::mathop::+ {*}[lmap inst $members { [$inst getMaster] getWidth }]] / 2}]
    foreach inst $members {
      $inst setLocation $left [expr {$y - $row_height / 2}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr group
  }
  keep_spare_tie_nets

  set spares [tcl::mathop::+ {*}[dict values $counts]]
  set ties [expr {[llength $::spare_new] - $spares}]
  set cells [llength [$block getInsts]]
  puts [format "spares: %d groups, %d spare cells and %d tie cells, %.2f%% of %d cells" $groups $spares $ties \
    [expr {100.0 * ($spares + $ties) / $cells}] $cells]
  dict for {kind count} $counts {
    puts "spares: $kind $count"
  }
}
