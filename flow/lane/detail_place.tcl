# Lane detailed placement

source [file dirname [info script]]/stage.tcl
open_stage 5_scan_stitch

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement -verbose

report_stage_timing 6_detail_place
save_stage 6_detail_place

# Check that the tone register kept its region
set block [ord::get_db_block]
set region [$block findRegion tone_register]
set box [lindex [$region getBoundaries] 0]
set outside 0
foreach inst [[lindex [$region getGroups] 0] getInsts] {
  lassign [$inst getLocation] x y
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { incr outside }
}
puts "detail_place: $outside cells of the tone register outside its region"
if {$outside} { error "detail_place: the tone register left its region" }

# Estimate congestion by a global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/6_detail_place_congestion.rpt -verbose
