# Tracker fill

source [file dirname [info script]]/route_stage.tcl
open_corners detail_route

# Fill the rows, the gap between the strip and the lanes too
set block [ord::get_db_block]
set strip_east [microns [expr {$core_margin_x + $strip_width}]]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] == $strip_east} { odb::dbBlockage_destroy $blockage }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that every supply pin is on its net
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
puts "fill: $unconnected of $supply_pins supply pins unconnected"
if {$unconnected} { error "fill: $unconnected supply pins unconnected" }

# Check the routed layout with the fill in place
drt::check_drc -output_file $reports/fill_drc.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [set file [open $reports/fill_drc.rpt]]]]]
close $file
set faults [wiring_faults fill]
puts "fill: $markers rule violations"
if {$markers || $faults} { error "fill: the filled layout is not clean" }
save_stage fill
