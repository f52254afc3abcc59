proc setting {name} {
  if {![info exists ::env($name)]} {
    error "filled_parasitics: $name is not set"
  }
  return $::env($name)
}

# INPUTS
set out [setting PARASITICS_OUT]
set with_fill [setting PARASITICS_FILL]
foreach file [concat [setting PARASITICS_LEFS] [setting PARASITICS_DEF] [setting PARASITICS_RULES]] {
  if {![file isfile $file]} {
    error "filled_parasitics: $file is missing"
  }
}
foreach lef [setting PARASITICS_LEFS] {
  read_lef $lef
}
read_def [setting PARASITICS_DEF]
set block [ord::get_db_block]

# FILL AS GROUNDED METAL
# The extractor skips fill shapes, so each one becomes a shape of the ground net, which the extractor
# counts as a grounded neighbour of the signal wires. Without fill the shapes are only removed.
set fills [$block getFills]
set counts {}
if {$with_fill} {
  set ground ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} {
      set ground $net
      break
    }
  }
  if {$ground eq ""} {
    error "filled_parasitics: no ground net for the fill"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
}
foreach fill $fills {
  set layer [$fill getTechLayer]
  dict incr counts [$layer getName]
  if {$with_fill} {
    set box [$fill getRect]
    odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
  }
  odb::dbFill_destroy $fill
}
puts "filled_parasitics: [llength $fills] fill shapes [expr {$with_fill ? "on [$ground getName]" : "removed"}]: $counts"

# EXTRACTION
# Cut resistances, rules and the single model index as sign-off extracts.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PARASITICS_RULES]
file mkdir $out
set raw [file join $out extracted.spef]
write_spef $raw

# CORNERS
# One extraction serves every corner, which differ only in the capacitance unit of the file.
set channel [open $raw]
set text [read $channel]
close $channel
if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT @ PF} text] != 1} {
  error "filled_parasitics: no line '*C_UNIT 1 PF' in $raw"
}
foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
  set channel [open [file join $out $corner.spef] w]
  puts -nonewline $channel [string map [list "*C_UNIT @ PF" "*C_UNIT $unit PF"] $text]
  close $channel
}
file delete $raw
puts "filled_parasitics: slow, typ and fast in $out"
