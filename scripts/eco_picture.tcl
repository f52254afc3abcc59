foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# AREA
# The cells on the changed nets, grown by a tenth on each side.
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set xs {}
set ys {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    lappend xs [$cell xMin] [$cell xMax]
    lappend ys [$cell yMin] [$cell yMax]
  }
}
if {$xs eq {}} {
  error "picture: none of the changed nets is in the layout"
}
set x1 [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]]
set x2 [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]
set y1 [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]]
set y2 [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]
set margin [expr {0.1 * max($x2 - $x1, $y2 - $y1)}]

# PICTURE
# Cells and supplies as usual, signal wires and fill hidden, the changed nets highlighted.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Fill*" visible false
foreach name $names {
  select -type Net -name $name -highlight 0
}
save_image -area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -width 1200 $::env(FLOW_IMAGE)
