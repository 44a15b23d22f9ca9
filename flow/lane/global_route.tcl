# Lane global routing and antenna repair

source [file dirname [info script]]/route_stage.tcl
open_corners 7_cts
set block [ord::get_db_block]

# Put a diode beside the nearest gate of every input pin
# The lane's abstract carries no antenna areas, so the top's router cannot see the gates behind these pins.
# The corridor holds no cells at the tone pins, so the diode goes to the gate, not to the pin.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set place [nearest_gate [$bterm getNet] [$box xMin] [$box yMin]]
  if {$place eq ""} continue
  set diode [odb::dbInst_create $block $diode_master pin_diode_$diodes]
  $diode setLocation {*}$place
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
  incr diodes
}
puts "global_route: $diodes diodes beside the gates of the input pins"
global_connect

# Keep a site free beside each diode
# Without it the router closed rings of Metal1 through a diode and the port buffer that it abutted.
set_placement_padding -masters $antenna_cell -left 1 -right 1
legalize global_route

# Route globally
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/8_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_first

# Repair what the routes cost, then route the changes
# The loads keep a margin for the sign-off's maximum RC, which the routed repair does not see.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -cap_margin $routed_cap_margin
global_route -start_incremental
legalize global_route
global_route -end_incremental -congestion_report_file $reports/8_global_route_congestion.rpt

# Repair antennas
check_antennas -report_file $reports/8_global_route_antennas_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
set violations [check_antennas -report_file $reports/8_global_route_antennas.rpt]
puts "global_route: $violations antenna violations left on the global routes"

estimate_parasitics -global_routing
report_clock_tree 8_global_route clk
report_corners 8_global_route
report_design_area
save_stage 8_global_route
