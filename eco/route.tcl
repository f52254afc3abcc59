# ROUTING OF THE CHANGED NETS
# The scratch layout holds every other net as special wiring and has no fill, so the router places
# only the changed nets, on the ECO's layers.
source flow/stages/start.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $macro_lefs] {
  read_lef $lef
}
read_def [file join $::env(ECO_DIR) scratch.def]

set layers $::env(ECO_LAYERS)
set bottom [lindex $layers 0]
set top [lindex $layers end]
set_routing_layers -signal $bottom-$top
global_route -verbose
set drc_report [file join $::env(ECO_DIR) route_drc.rpt]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
write_def [file join $::env(ECO_DIR) routed.def]
