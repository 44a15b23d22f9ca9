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
open_wire_rings
set markers [llength [regexp -all -inline -line {^violation type} [read [set file [open $reports/detail_route_drc.rpt]]]]]
close $file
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
