set clk_period 50.0
source [file join [file dirname [info script]] trf_part.clocks.sdc]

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

# PORT BUDGETS
# Every port at 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $clk_period}]

set inputs [get_ports {rst_n scan_en test_mode scan_in* sl_valid sl_index* sl_data* edge_lo_in* edge_hi_in* hodo_valid hodo_mask* cfg_idle cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {scan_out* edge_lo_out* edge_hi_out* cand_valid cand_data* cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
