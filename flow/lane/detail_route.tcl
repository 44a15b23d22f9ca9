# Lane detailed routing

source [file dirname [info script]]/route_stage.tcl
open_corners 8_global_route

# Route on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/9_detail_route_drc.rpt

# Time on extracted wires
set extract_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extract_rules
report_corners 9_detail_route_first

# Repair on extracted wires, where the fast corner loses its hold margin
repair_on_routed_wires $routed_setup_margin $hold_margin [list -ext_model_file $extract_rules]

# Open the rings of wire that the repair's reroutes left, then check the wires
open_wire_rings
set violations [check_antennas -report_file $reports/9_detail_route_antennas_first.rpt]
puts "detail_route: $violations antenna violations after the timing repair"

# Repair the antennas of the detailed wires and route the diodes in
# The repair's reroutes can lengthen a net beyond what the diodes of global routing cover.
set round 0
while {$violations && $round < $antenna_rounds} {
  incr round
  repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/9_detail_route_drc_$round.rpt
  open_wire_rings
  set violations [check_antennas -report_file $reports/9_detail_route_antennas_$round.rpt]
  puts "detail_route: $violations antenna violations after antenna round $round"
}
set faults [wiring_faults detail_route]
set violations [check_antennas -report_file $reports/9_detail_route_antennas.rpt]
puts "detail_route: $violations antenna violations"
if {$faults || $violations} { error "detail_route: $faults wiring faults and $violations antenna violations left" }

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $extract_rules
report_clock_tree 9_detail_route clk
report_corners 9_detail_route
save_stage 9_detail_route
