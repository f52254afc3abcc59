# PATCH STEPS SHARED BY BOTH LEVELS

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base database"
  }
  return $net
}

# Moves one pin of an instance to a net, creating the net if it is new, and notes both nets as changed.
proc connect_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the base database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::changed $net_name
}

# Loads of a net that move to another, named by instance and pin.
proc move_loads {from to loads} {
  set net [find_net $from]
  foreach load $loads {
    lassign $load inst_name pin
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco: $inst_name/$pin is not on $from"
    }
    connect_pin $inst_name $pin $to
  }
}

# Each spare must still be free, with its inputs on ties.
proc claim_spares {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no spare $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        error "eco: spare $name already drives [$net getName]"
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![string match spare_g*_low_* [$net getName]] \
          && ![string match spare_g*_high_* [$net getName]]} {
        error "eco: spare $name input [[$iterm getMTerm] getName] is on [$net getName], not on a tie"
      }
    }
    $inst setDoNotTouch 0
  }
}

# Whether any pin shape of the net's cells lies on one of the ECO's layers.
proc net_reaches_layers {net} {
  set layers $::env(ECO_LAYERS)
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          return 1
        }
      }
    }
  }
  return 0
}

# CHANGED NETS AND SCRATCH LAYOUT
# Each net that gained or lost a pin is routed again whole; every other wire stays as it is. A tie net
# left without loads keeps its tie cell as driver, so that no cell of the release leaves the netlist.
# In the scratch layout every other net becomes special, with its wires as special shapes, so that the
# router sees them only as obstructions and moves none of them. The fill goes too, since the router takes
# it for shorts; it is cleared and drawn again along the new routes afterwards.
proc write_patch {} {
  set block [ord::get_db_block]
  set routed {}
  set out [open [file join $::env(ECO_DIR) changed_nets.txt] w]
  foreach name [lsort -unique $::changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 0
    puts $out $name
    lappend routed $name
  }
  close $out
  puts "eco: [llength $routed] nets to route: [join $routed { }]"
  write_db [file join $::env(ECO_DIR) patch.odb]
  write_def [file join $::env(ECO_DIR) patch.def]

  set held 0
  foreach net [$block getNets] {
    if {[$net getName] in $routed || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # A cell output left open with its pin above the ECO's layers, such as an unread partition pin,
      # has nothing to route, and the global router would stop on it.
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && ![net_reaches_layers $net]} {
        $net setSpecial
      }
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        # DEF writes a special wire by its centre line, so an odd size grows by one unit.
        set x2 [expr {[$shape xMax] + ([$shape xMax] - [$shape xMin]) % 2}]
        set y2 [expr {[$shape yMax] + ([$shape yMax] - [$shape yMin]) % 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  puts "eco: $held nets held as special wiring"
  write_def [file join $::env(ECO_DIR) scratch.def]
}
