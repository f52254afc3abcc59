source flow/stages/start.tcl

set kinds [lmap {kind master count} $spare_mix { set kind }]
set kind $::env(SPARE_KIND)
if {$kind ni $kinds} {
  puts "FAIL: unknown spare kind '$kind', $design has [join $kinds {, }]"
  exit 1
}
set point $::env(SPARE_AT)
if {[llength $point] != 2 || ![string is double -strict [lindex $point 0]] || ![string is double -strict [lindex $point 1]]} {
  puts "FAIL: AT must be two numbers in microns (x y), not '$point'"
  exit 1
}
set count $::env(SPARE_COUNT)
if {![string is integer -strict $count] || $count < 1} {
  puts "FAIL: COUNT must be a positive whole number, not '$count'"
  exit 1
}
set database [file join $::env(FLOW_DIR) 6_1_eco.odb]
if {![file exists $database]} {
  puts "FAIL: no final database $database"
  exit 1
}
read_db $database

# FREE SPARES BY DISTANCE
# A spare is free while none of its outputs drives a net. Distance is Manhattan, from the point to the
# cell's centre.
lassign $point px py
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set found {}
set used 0
foreach inst [spare_instances $kind] {
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {$driving} {
    incr used
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
  lappend found [list [$inst getName] [[$inst getMaster] getName] $x $y [expr {abs($x - $px) + abs($y - $py)}]]
}
if {![llength $found]} {
  puts "FAIL: no free $kind spare in $design ($used in use)"
  exit 1
}

puts [format "%-24s %-16s %10s %10s %12s" name master x_um y_um distance_um]
foreach spare [lrange [lsort -real -index 4 $found] 0 [expr {$count - 1}]] {
  puts [format "%-24s %-16s %10.2f %10.2f %12.2f" {*}$spare]
}
puts "[llength $found] free $kind spares in $design, $used in use"
