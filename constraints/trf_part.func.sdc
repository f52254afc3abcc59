set clk_period 7.14
source [file join [file dirname [info script]] trf_part.clocks.sdc]

# TEST CONTROLS
# scan_en and test_mode are static in functional operation, so this mode holds them at 0. Timing views
# leave them free, so that the shift mode at the next level still sees their arcs.
if {![info exists ::env(TRF_ABSTRACT)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, because the clock port's driver would be counted into every arc.
if {![info exists ::env(TRF_ABSTRACT)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slice, edge and hodoscope inputs
set data_in [get_ports {sl_valid sl_index* sl_data* edge_lo_in* edge_hi_in* hodo_valid hodo_mask*}]
set_input_delay {*}$outside -max 3.0 $data_in
set_input_delay {*}$outside -min 0.0 $data_in

# configuration port
set cfg_in [get_ports {cfg_idle cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 3.0 $cfg_in
set_input_delay {*}$outside -min 0.0 $cfg_in

# reset request
# rst_n comes from the top's reset synchronizer and turns the SRAM enables off within the cycle, so it
# gets the budget of the other data inputs.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# test controls
# The top's scan_en and test_mode arrive at 40% of the period and cross the die before they reach a
# partition, and test_mode selects its reset, so these two leave the partition 2.14 ns inside.
set controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 4.8 $controls
set_input_delay {*}$outside -min 0.0 $controls

# scan chains
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]

# outputs
set data_out [get_ports {edge_lo_out* edge_hi_out* cand_valid cand_data* cfg_ack cfg_rdata* scan_out*}]
set_output_delay {*}$outside -max 3.0 $data_out
set_output_delay {*}$outside -min 0.0 $data_out
