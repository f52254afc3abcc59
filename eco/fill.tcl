source flow/stages/start.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $macro_lefs] {
  read_lef $lef
}
read_def [file join $::env(ECO_DIR) eco.def]
set block [ord::get_db_block]
set layers $::env(ECO_LAYERS)

# FILL ALONG THE NEW ROUTES
# Fill on the ECO's layers that the new wires come too near is taken out and drawn again around them.
# Windows are the new wires grown by a micron; every other layer and place keeps its fill as it is.
set margin [ord::microns_to_dbu 1.0]
set windows {}
set file [open [file join $::env(ECO_DIR) changed_nets.txt]]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no changed net $name"
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "eco: changed net $name has no wires"
    }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    lappend windows [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
      [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
  }
}

set dir [file join $::env(ECO_DIR) fill]
file mkdir $dir
set def [file join $dir level.def]
set guide [file join $dir guide.txt]
set result [file join $dir fill.txt]
write_def $def
write_fill_guide $guide $windows
set command [list $::env(PYTHON_EXE) scripts/fill.py --def $def --map [file join $::env(PLATFORM_DIR) sg13g2.map] \
  --guide $guide --out $result --threads $::env(THREADS) --lef $::env(TECH_LEF) --lef $::env(CELL_LEF) \
  --gds [file join $::env(PLATFORM_DIR) gds sg13g2_stdcell.gds] --layers {*}$layers]
foreach lef $macro_lefs {
  lappend command --lef $lef
}
foreach master $memory_masters {
  lappend command --gds [file join $::env(SRAM_DIR) gds $master.gds] --macro $master
}
puts [exec {*}$command 2>@ stderr]
lassign [load_fill $result] added removed
puts "eco: fill on $layers, $added shapes added and $removed removed in [llength $windows] windows"
file delete $def

# FINAL FILES
write_db [file join $::env(ECO_DIR) 6_1_eco.odb]
write_def [file join $::env(ECO_DIR) 6_1_eco.def]
set final [file join $::env(ECO_DIR) final]
file mkdir $final
write_def [file join $final $design.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file join $final $design.v]
