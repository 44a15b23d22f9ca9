# Lane detailed placement

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../spares.tcl
open_stage 5_scan_stitch

# Insert the spare modules, outside the chains that are already stitched
set block [ord::get_db_block]
insert_spares $spare_layout $spare_pitch_x $spare_pitch_y $spare_search $spare_reach $spare_spacing $spare_margin \
  $macro_halo [[$block findBTerm clk] getNet] $reports/spares.tsv
global_connect

# Bring each read data capture flop beside its memory pin
# A bank's read data pin may carry 64 fF, and a capture flop that placement left 100 um away
# reached 65 fF at the sign-off's maximum RC. The legalizer then finds the flop a row near the pin.
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {[[$flop getMaster] getName] ni [dict values $scan_swap]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    lassign [$flop getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= round($capture_reach * [$block getDbUnitsPerMicron])} continue
    set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
    set row [[lindex [$block getRows] 0] getSite]
    set height [$row getHeight]
    set target_y [expr {$below ? [$macro_box yMin] - 2 * $height : [$macro_box yMax] + $height}]
    $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $target_y
    incr moved
  }
}
puts "detail_place: $moved read data capture flops brought beside their memory pins"

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design

# Let the region keep the cells that placement put in it
# The legalizer admits only members to a region, so buffers that repair put beside the tone register
# would be thrown out over the macros.
set region [$block findRegion tone_register]
set group [lindex [$region getGroups] 0]
set box [lindex [$region getBoundaries] 0]
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    $group addInst $inst
    incr adopted
  }
}
puts "detail_place: $adopted cells placed in the region tone_register join it"

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Check the chains and the scan enable tree
trace_chains
set scan_enable [[$block findBTerm scan_en] getNet]
puts "detail_place: scan_en drives [llength [$scan_enable getITerms]] pins from its port"
report_check_types -max_fanout -max_slew -max_capacitance -violators

# Measure utilization as the plan defines it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set out [open $reports/6_detail_place_utilization.rpt w]
puts $out [format "standard cells %.0f um2, core free of macros %.0f um2, utilization %.3f" $cell_area [expr {$core_area - $macro_area}] $utilization]
close $out
puts [format "detail_place: standard cells %.0f um2, utilization %.3f of the core free of macros" $cell_area $utilization]

# Check that the tone register kept its region
set outside 0
foreach inst [$group getInsts] {
  lassign [$inst getLocation] x y
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { incr outside }
}
puts "detail_place: $outside cells of the tone register outside its region"
if {$outside} { error "detail_place: the tone register left its region" }

report_stage_timing 6_detail_place
save_stage 6_detail_place

# Estimate congestion by a global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/6_detail_place_congestion.rpt -verbose
