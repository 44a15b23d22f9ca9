# Tracker global routing and antenna repair

source [file dirname [info script]]/route_stage.tcl
open_corners cts
set block [ord::get_db_block]

# Find the nearest place for a diode on a row within reach of a point, as {x y} in database units
# Rows reach into the gap between the strip and the lanes, where a blockage keeps cells out.
proc row_place {x y reach} {
  set width [[[ord::get_db] findMaster $::antenna_cell] getWidth]
  set strip_east [microns [expr {$::core_margin_x + $::strip_width}]]
  set lane_west [[[[ord::get_db_block] findInst [lindex $::lanes 0]] getBBox] xMin]
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set place_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    if {$place_x > $strip_east - $width && $place_x < $lane_west} { set place_x [expr {$strip_east - $width}] }
    set place_y [$box yMin]
    set distance [expr {abs($place_x - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
      set nearest [list $distance $place_x $place_y]
    }
  }
  lrange $nearest 1 2
}

proc add_diode {net place} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] lane_diode_$::diodes]
  $diode setLocation {*}$place
  $diode setPlacementStatus PLACED
  # Lift a kept tone net's hold for the diode alone
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  incr ::diodes
}

# Put a diode beside every lane input pin and beside every gate that a lane output drives
# An abstract of the placed lane carries no antenna areas, so the router cannot count the gates
# behind its pins. Pins in the channels between lanes have no row within reach, and the lane's own
# diode at the gate behind the pin covers those. Lane 0's tone inputs take theirs in the rows above.
set diodes 0
set unreached 0
set reach [microns $diode_reach]
foreach lane $lanes {
  set inst [$block findInst $lane]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set place [expr {$found ? [row_place $x $y $reach] : ""}]
      if {$place eq ""} { incr unreached; continue }
      add_diode $net $place
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        add_diode $net [$gate getLocation]
      }
    }
  }
}
puts "global_route: $diodes diodes at lane pins and the gates they drive, $unreached lane pins out of reach of a row"
global_connect

# Keep a site free beside each diode
# A diode that abuts a cell lets the router close a ring of Metal1 through both pins.
set_placement_padding -masters $antenna_cell -left 1 -right 1
legalize global_route

# Route globally
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree global_route_first
report_corners global_route_first

# Repair what the routes cost, then route the changes
repair_setup $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
global_route -start_incremental
legalize global_route
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# Repair antennas
check_antennas -report_file $reports/global_route_antennas_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
set violations [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "global_route: $violations antenna violations left on the global routes"

estimate_parasitics -global_routing
report_clock_tree global_route
report_corners global_route
report_design_area
save_stage global_route
