# OUTLINE
# The core's width and height come from the derivation that also shapes the top, at 50% utilization.
source $::env(FLOW_OUTLINE)
set macro_halo 10.0
set margin_x $outline_margin_x
set margin_y $outline_margin_y
set core_width $outline_part_core_width
set core_height $outline_part_core_height
set utilization 0.50

set block [ord::get_db_block]
set site [find_site CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# the north strip must hold bank 0 and the attribute table side by side
set dict0 [find_macro u_dict0]
set dict1 [find_macro u_dict1]
set attr [find_macro u_attr]
if {$core_width < [macro_width $dict0] + [macro_width $attr] + 2 * $macro_halo} {
  error "floorplan: the core of $core_width um is too narrow for the north strip"
}
puts [format "floorplan: core %.2f x %.2f um, utilization %.3f" $core_width $core_height \
  [expr {[placed_area_with_scan] / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_block_tracks

# MACROS
# Bank 0 and the attribute table sit on the north edge with their pins facing south, bank 1 on the
# south edge mirrored so that its pins face north, towards the logic band.
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

# Locations are taken on the site grid exactly, so that no macro is pushed over the core's edge.
place_macro -macro_name [$dict0 getName] -orientation R0 -exact \
  -location [list $left [snap_down [expr {$top - [macro_height $dict0]}] $row_height $bottom]]
place_macro -macro_name [$attr getName] -orientation R0 -exact \
  -location [list [snap_down [expr {$right - [macro_width $attr]}] $site_width $left] [snap_down [expr {$top - [macro_height $attr]}] $row_height $bottom]]
place_macro -macro_name [$dict1 getName] -orientation MX -exact \
  -location [list $left $bottom]
foreach macro [list $dict0 $dict1 $attr] {
  $macro setPlacementStatus FIRM
  block_macro_halo $macro $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West and east pins lie in the logic band between the memory strips.
set band_bottom [expr {$bottom + [macro_height $dict1] + $macro_halo}]
set band_top [expr {$top - max([macro_height $dict0], [macro_height $attr]) - $macro_halo}]
set west_pins [get_ports {sl_* edge_* clk rst_n scan_en test_mode scan_in* scan_out*}]
set east_pins [get_ports {hodo_* cand_* cfg_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.84

# POWER GRID
# Metal1 rails join TopMetal1 stripes, which are the block's pins. Metal5 straps cross the SRAMs'
# Metal4 supply pins and join the same stripes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen
