# OUTLINE
# The partitions stand in one column, u_part0 south to u_part3 north, with channels around them. West,
# east and south strips hold the top's own logic at 52%, and the die is 1.5 times as tall as wide. The
# sizes come from the derivation that also shapes the partition.
source $::env(FLOW_OUTLINE)
set utilization 0.52
set channel $outline_channel
set margin_x $outline_margin_x
set margin_y $outline_margin_y
set core_width $outline_top_core_width
set core_height $outline_top_core_height
set west_width $outline_west_width
set south_height $outline_south_height
set macro_halo 10.0

set block [ord::get_db_block]
set site [find_site CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set partitions [lmap p {0 1 2 3} { find_partition u_part$p }]
set calo_inner [find_macro u_calo_inner]
set calo_outer [find_macro u_calo_outer]
set part_width [macro_width [lindex $partitions 0]]
set part_height [macro_height [lindex $partitions 0]]
set column_width [expr {$part_width + 2 * $channel}]
set column_height [expr {4 * $part_height + 5 * $channel}]
if {$south_height + $column_height > $core_height + 0.01 || $west_width + $column_width > $core_width + 0.01} {
  error "floorplan: the partition of $part_width x $part_height um does not fit the derived outline"
}
puts [format "floorplan: core %.1f x %.1f um, west strip %.1f um, east strip %.1f um, south strip %.1f um" \
  $core_width $core_height $west_width [expr {$core_width - $column_width - $west_width}] $south_height]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_block_tracks

# MACROS
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

set column_x [snap_down [expr {$left + $west_width + $channel}] $site_width $left]
set column_y [expr {$bottom + $south_height + $channel}]
foreach partition $partitions p {0 1 2 3} {
  set y [snap_down [expr {$column_y + $p * ($part_height + $channel)}] $row_height $bottom]
  place_macro -macro_name [$partition getName] -orientation R0 -exact -location [list $column_x $y]
}

# The calorimeter tables stand side by side at the east end of the south strip, mirrored so that their
# pins face north towards the logic.
set table_width [macro_width $calo_inner]
set outer_x [snap_down [expr {$right - $table_width}] $site_width $left]
set inner_x [snap_down [expr {$outer_x - $macro_halo - $table_width}] $site_width $left]
place_macro -macro_name [$calo_inner getName] -orientation MX -exact -location [list $inner_x $bottom]
place_macro -macro_name [$calo_outer getName] -orientation MX -exact -location [list $outer_x $bottom]

foreach macro [concat $partitions [list $calo_inner $calo_outer]] {
  $macro setPlacementStatus FIRM
  block_macro_halo $macro $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each partition's 96 hit bits enter on the west edge beside it, and clk at the middle of that edge.
foreach partition $partitions p {0 1 2 3} {
  set box [$partition getBBox]
  set names {}
  foreach lane {0 1 2} {
    for {set w [expr {32 * $p}]} {$w < 32 * $p + 32} {incr w} {
      lappend names "hit_data\[[expr {128 * $lane + $w}]\]"
    }
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region left:[ord::dbu_to_microns [$box yMin]]-[ord::dbu_to_microns [$box yMax]]
}
set middle_y [expr {($bottom + $top) / 2}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n hit_valid hit_sob}] \
  -region left:[expr {$middle_y - 20}]-[expr {$middle_y + 20}]
set_io_pin_constraint -pin_names [get_ports {mask_* road_*}] -region right:[expr {$bottom + $south_height}]-$top
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* pstrb* pprot* prdata* pready pslverr}] \
  -region bottom:[expr {$left + 10}]-[expr {$inner_x - 2 * $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] -region top:*
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.84

# POWER GRID
# TopMetal1 and TopMetal2 over the top's own area, only TopMetal2 over the partitions, whose
# TopMetal1 pins it joins. Metal5 straps cross the SRAMs' Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
# The partitions stand 725.76 um apart, 14 strap pitches, so that every partition sees the TopMetal2 straps
# at one phase and keeps the lanes between them for its own fill.
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 51.84 -offset 25.92
set strap_steps [expr {($part_height + $channel) / 51.84}]
if {abs($strap_steps - round($strap_steps)) > 1e-6} {
  error "floorplan: the partition pitch of [expr {$part_height + $channel}] um is no whole number of TopMetal2 strap pitches"
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen
