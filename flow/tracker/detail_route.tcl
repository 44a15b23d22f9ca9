# Tracker detailed routing

source [file dirname [info script]]/route_stage.tcl
open_corners global_route

# Route on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/detail_route_drc.rpt

# Time on extracted wires
set extract_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extract_rules
report_corners detail_route_first

# Repair on extracted wires
repair_on_routed_wires $tree_setup_margin $hold_margin [list -ext_model_file $extract_rules]

# Open the rings of wire that the repair's reroutes left, then check the wires
proc route_markers {file} {
  set handle [open $file]
  set count [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
  return $count
}
open_wire_rings
set markers [route_markers $reports/detail_route_drc.rpt]
set violations [check_antennas -report_file $reports/detail_route_antennas_first.rpt]
puts "detail_route: $markers rule violations, $violations antenna violations after the timing repair"

# Repair the antennas of the detailed wires, route the diodes in and clear the last rule violations
# Detailed routes run longer than the global routes whose antennas were repaired, mostly on Metal4
# along the strip, and each new route also works again on the markers that the last one left.
set round 0
while {($markers || $violations) && $round < $antenna_rounds} {
  incr round
  if {$violations} { repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/detail_route_drc_$round.rpt
  open_wire_rings
  set markers [route_markers $reports/detail_route_drc_$round.rpt]
  set violations [check_antennas -report_file $reports/detail_route_antennas_$round.rpt]
  puts "detail_route: $markers rule violations, $violations antenna violations after round $round"
}
set faults [wiring_faults detail_route]
set violations [check_antennas -report_file $reports/detail_route_antennas.rpt]
puts "detail_route: $markers rule violations, $violations antenna violations"
if {$markers || $faults || $violations} {
  error "detail_route: $markers rule violations, $faults wiring faults and $violations antenna violations left"
}

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $extract_rules
report_clock_tree detail_route
report_corners detail_route
report_design_area
save_stage detail_route
