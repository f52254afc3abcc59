# Options and steps of laypnr's own that the stage scripts reach through these procedures. With plain
# OpenROAD, each has the standard form given beside it.

# clock_tree_synthesis: laypnr spends skew on timing unless -max_skew bounds it. OpenROAD: none.
proc tool_tree_options {max_skew} {
  list -max_skew $max_skew
}

# repair_design: nets of ports under case analysis (scan_en, test_mode) are buffered only with
# -case_ports. OpenROAD: none.
proc tool_case_port_options {} {
  list -case_ports
}

# Extracted parasitics handed to the timer. OpenROAD: extract_parasitics, write_spef and read_spef.
proc tool_extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Routing layers of named nets, kept by the global and detailed router and by repair. OpenROAD: none, since
# set_routing_layers -clock reaches only clock nets that drive no register clock pin.
proc tool_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Last setup repair of a routed level: repair_routed_timing repairs on its own extraction, routes and
# extracts again, and takes back rounds that lose; it also reroutes late long nets on faster layers and
# moves the clocks of late registers where a miss is narrow. OpenROAD: repair_timing -setup, then
# detailed_route, in rounds by hand.
proc tool_routed_setup_repair {rules setup_margin hold_margin slew_margin} {
  repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin]
}
