set clk_period 50.0
set pclk_period 50.0
source [file join [file dirname [info script]] trf_top.clocks.sdc]

# TEST CONTROLS
# Sign-off holds scan and test mode on in this mode; the flow leaves them free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
if {![info exists ::env(TRF_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports road_*]

# PORT BUDGETS
# Every port at 40% of the shift period, against the clock of its interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set budget [expr {0.4 * $clk_period}]

set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 79} {incr i} {
  lappend core_scan_in "scan_in\[$i\]"
  lappend core_scan_out "scan_out\[$i\]"
}

set core_in [get_ports [concat {hit_valid hit_sob hit_data* mask_valid mask_data*} $core_scan_in]]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports [concat {road_valid road_first road_data*} $core_scan_out]]
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0.0 $core_out

set apb_in [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot* scan_in[79]}]
set_input_delay {*}$apb -max $budget $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {prdata* pready pslverr scan_out[79]}]
set_output_delay {*}$apb -max $budget $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan enable and test mode count from clk; their paths into pclk registers are crossings.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $budget $test_in
set_input_delay {*}$core -min 0.0 $test_in
