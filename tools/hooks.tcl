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
