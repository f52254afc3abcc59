proc setting {name} {
  if {![info exists ::env($name)]} {
    error "handoff_sdc: $name is not set"
  }
  return $::env($name)
}

# DESIGN
foreach file [concat [setting HANDOFF_LEFS] [setting HANDOFF_LIBS] [setting HANDOFF_NETLIST] \
    [setting HANDOFF_SDC] [setting HANDOFF_SPEF]] {
  if {![file isfile $file]} {
    error "handoff_sdc: $file is missing"
  }
}
foreach lef [setting HANDOFF_LEFS] {
  read_lef $lef
}
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [setting HANDOFF_NETLIST]
link_design [setting HANDOFF_TOP]

# CONSTRAINTS ON THE EXTRACTED LAYOUT
# The parasitics come first, so that the port budgets count from the mean arrival on the extracted tree.
# The constraints then resolve their procedure calls, and the file written holds plain commands only.
read_spef [setting HANDOFF_SPEF]
set ::clock_tree_built 1
read_sdc [setting HANDOFF_SDC]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [setting HANDOFF_OUT]

# A plain session must read the file back.
set text [read [open [setting HANDOFF_OUT]]]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} {
    error "handoff_sdc: [setting HANDOFF_OUT] still holds '$word'"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff_sdc: [setting HANDOFF_OUT] still sources a file"
}
puts "handoff_sdc: wrote [setting HANDOFF_OUT]"
