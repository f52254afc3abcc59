set clk_period 7.14
set pclk_period 20.0
source [file join [file dirname [info script]] trf_top.clocks.sdc]

# TEST CONTROLS
# scan_en and test_mode are static in functional operation, so this mode holds them at 0. Timing views
# leave them free, so that the shift mode at the next level still sees their arcs.
if {![info exists ::env(TRF_ABSTRACT)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
if {![info exists ::env(TRF_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports road_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# hit input, west
set hits [get_ports {hit_valid hit_sob hit_data*}]
set_input_delay {*}$core -max 3.2 $hits
set_input_delay {*}$core -min 0.0 $hits

# mask input, east
set masks [get_ports {mask_valid mask_data*}]
set_input_delay {*}$core -max 4.65 $masks
set_input_delay {*}$core -min 0.0 $masks

# road output, east
set roads [get_ports {road_valid road_first road_data*}]
set_output_delay {*}$core -max 4.65 $roads
set_output_delay {*}$core -min 0.0 $roads

# APB, south
set apb_in [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan, north: every chain shifts on clk but chain 79, which shifts on pclk
set core_budget [expr {0.4 * $clk_period}]
set apb_budget [expr {0.4 * $pclk_period}]
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 79} {incr i} {
  lappend core_scan_in "scan_in\[$i\]"
  lappend core_scan_out "scan_out\[$i\]"
}
set_input_delay {*}$core -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max $apb_budget [get_ports {scan_in[79]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[79]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {scan_out[79]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[79]}]

# Scan enable and test mode count from clk; their paths into pclk registers are crossings.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_budget $test_in
set_input_delay {*}$core -min 0.0 $test_in

# CONFIGURATION BUS TO THE PARTITIONS
# trf_cfg loads cfg_write, cfg_addr and cfg_wdata at least two cycles before a partition sees cfg_req and
# holds them until the answer, and a partition uses them only from the cycle in which it sees cfg_req
# (assertion bus_settled in trf_cfg). The 3 mm run to the north partition gets two cycles. The paths are
# named through the partitions' pins, so that flat timing across both levels takes the same exception.
set bus_registers [get_cells {u_cfg.cfg_write* u_cfg.cfg_addr* u_cfg.cfg_wdata*}]
set bus_pins [get_pins {u_part*/cfg_write u_part*/cfg_addr* u_part*/cfg_wdata*}]
set_multicycle_path 2 -setup -from $bus_registers -through $bus_pins
set_multicycle_path 1 -hold -from $bus_registers -through $bus_pins
