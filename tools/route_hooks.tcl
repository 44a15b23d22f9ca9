# Router hooks

# Repair setup and hold on extracted wires and route the changes
proc repair_on_routed_wires {setup_margin hold_margin extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args
}

# Open the rings of wire that reroutes leave
proc open_wire_rings {} {
  finish_route
}

# List the opens, shorts and rings of the routed nets, one a line
proc wiring_report {} {
  with_output_to_variable text { check_wiring -verbose }
  return $text
}
