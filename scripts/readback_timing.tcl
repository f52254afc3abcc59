proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "readback: $name is not set"
}

set label [setting READBACK_LABEL]
foreach file [concat [setting READBACK_LEFS] [setting READBACK_LIBS] [setting READBACK_NETLIST none] \
    [setting READBACK_SDC none] [setting READBACK_SPEF none]] {
  if {$file ne "none" && ![file isfile $file]} {
    error "readback: $file is missing"
  }
}

# VIEWS
foreach lef [setting READBACK_LEFS] {
  read_lef $lef
}
foreach lib [setting READBACK_LIBS] {
  read_liberty $lib
}

# The block's own cell: its pins and its timing arcs by kind
set block [setting READBACK_CELL none]
if {$block ne "none"} {
  set cell [lindex [get_lib_cells */$block] 0]
  if {$cell eq ""} {
    error "readback: no Liberty cell $block"
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [string map {" " _} [$arc_set role]]
  }
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    error "readback: no LEF macro $block"
  }
  puts [format "readback %s liberty %s pins %d arcs %s" $label [get_full_name $cell] \
    [llength [get_lib_pins -of_objects $cell]] [join [lmap {role count} $roles { list $role=$count }] ,]]
  puts [format "readback %s lef %s size %.2fx%.2f pins %d" $label $block \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
}

# NETLIST, PARASITICS AND CONSTRAINTS
if {[setting READBACK_NETLIST none] eq "none"} {
  exit 0
}
read_verilog [setting READBACK_NETLIST]
link_design [setting READBACK_TOP]
set instances [expr {$block eq "none" ? 0 : [llength [get_cells -hierarchical -filter "ref_name == $block"]]}]
if {[setting READBACK_SPEF none] ne "none"} {
  read_spef [setting READBACK_SPEF]
}
read_sdc [setting READBACK_SDC]
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
puts [format "readback %s netlist %s instances_of_%s %d clocks %s setup_wns %.3f hold_wns %.3f unconstrained_lines %d" \
  $label [setting READBACK_TOP] $block $instances [join [lmap clock [all_clocks] { get_name $clock }] ,] \
  [sta::worst_slack -max] [sta::worst_slack -min] [llength [split [string trim $unconstrained] \n]]]
