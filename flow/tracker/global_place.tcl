# Tracker global placement

source [file dirname [info script]]/stage.tcl
open_stage pdn

# Hold the reset synchroniser and its test bypass at the rst_n pin
# The bypass drives every strip reset pin in shift mode, where rst_n must reach them within the
# period. Placed by its loads, it stood 1 mm north of the pin, at the end of the chain to lane 0.
set block [ord::get_db_block]
set reset_port [$block findBTerm rst_n]
set reset_y [expr {([[$reset_port getBBox] yMin] + [[$reset_port getBBox] yMax]) / 2}]
set reset_x [microns [expr {$core_margin_x + $reset_cell_inset}]]
set reset_cells {}
foreach iterm [[$reset_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lappend reset_cells $inst
}
set bypass [lsearch -all -inline -not -glob [lmap inst $reset_cells {$inst getName}] $synchronizer_pattern]
if {[llength $bypass] != 1} { error "global_place: expected one reset bypass on rst_n, found '$bypass'" }
set step [microns $reset_cell_step]
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus LOCKED
  puts "global_place: [$inst getName] held at the rst_n pin"
  incr reset_x $step
}

# Place the strip
set_routing_layers -signal $signal_layers
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach inst $reset_cells { $inst setPlacementStatus PLACED }
report_stage_timing global_place

save_stage global_place
