source flow/stages/start.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set changed {}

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

# SPARES OF THE PATCH
# The group next to the configuration decode holds the register and its read-back, the group next to
# the best-four logic the entry condition. Each spare must still be free, with its inputs on ties.
# Every existing net that the patch touches is routed on Metal1 to Metal3 in release 1.1, so that
# routing it again stays on the ECO's layers.
set spares {spare_g19_flop_0 spare_g19_inv_0 spare_g19_nand2_0 spare_g19_mux2_0 spare_g17_inv_0 spare_g17_a21oi_0}
foreach name $spares {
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

# HODO_ONLY REGISTER
# Written like HODO_WINDOW: the scan enable of the spare flip-flop takes the window's write enable
# (_01347_ is its complement) and its scan data bit 2 of the write data (net2134, after two inverters),
# while D holds the value. Reset is the core reset of the neighbouring registers.
set hodo_only u_cfg.hodo_only
connect_pin spare_g19_inv_0 A _01347_
connect_pin spare_g19_inv_0 Y u_cfg.hodo_only_write
connect_pin spare_g19_flop_0 Q $hodo_only
connect_pin spare_g19_flop_0 D $hodo_only
connect_pin spare_g19_flop_0 SCE u_cfg.hodo_only_write
connect_pin spare_g19_flop_0 SCD net2134
connect_pin spare_g19_flop_0 RESET_B clknet_leaf_394__01282_

# READ-BACK OF BIT 2
# _13258_ forms bit 2 of the answer as not ((_00978_ and _00985_) or write). _00949_ selects local
# address 0x201. With HODO_ONLY set and 0x201 addressed, _00978_ is held at 0 on its way to _13258_, so
# a read returns 1 and a write still leaves 0.
connect_pin spare_g19_nand2_0 A $hodo_only
connect_pin spare_g19_nand2_0 B _00949_
connect_pin spare_g19_nand2_0 Y u_cfg.hodo_only_read_n
connect_pin spare_g19_mux2_0 S u_cfg.hodo_only_read_n
connect_pin spare_g19_mux2_0 A1 _00978_
connect_pin spare_g19_mux2_0 X u_cfg.read_data_2_term
connect_pin _13258_ A1 u_cfg.read_data_2_term

# ENTRY TO THE BEST FOUR
# entering = scored_valid and not (HODO_ONLY and no hodoscope hit); _09872_ is the inverted hodoscope
# bit of the scored candidate. Every gate of the best-four update that read scored_valid reads entering.
connect_pin spare_g17_inv_0 A u_score.scored_valid
connect_pin spare_g17_inv_0 Y u_score.scored_valid_n
connect_pin spare_g17_a21oi_0 A1 $hodo_only
connect_pin spare_g17_a21oi_0 A2 _09872_
connect_pin spare_g17_a21oi_0 B1 u_score.scored_valid_n
connect_pin spare_g17_a21oi_0 Y u_score.entering
move_loads u_score.scored_valid u_score.entering {{_22377_ A1} {_22242_ B} {_22065_ B} {_22064_ B} {_21877_ A}}

# CHANGED NETS
# Each net that gained or lost a pin is routed again whole; every other wire stays as it is. A tie net
# left without loads keeps its tie cell as driver, so that no cell of the release leaves the netlist.
set changed [lsort -unique $changed]
set routed {}
set out [open [file join $::env(ECO_DIR) changed_nets.txt] w]
foreach name $changed {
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

# SCRATCH LAYOUT FOR THE ROUTER
# Every other net becomes special, with its wires as special shapes, so that the router sees them only
# as obstructions and moves none of them. The fill goes too, since the router takes it for shorts; it
# is cleared and drawn again along the new routes afterwards.
set held 0
foreach net [$block getNets] {
  if {[$net getName] in $routed || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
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
