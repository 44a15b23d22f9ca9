# Lane global placement

source [file dirname [info script]]/stage.tcl
open_stage 3_pdn

# Stop on endpoints that no constraint times
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "global_place: unconstrained endpoints, listed above"
}

# Stop on macros that are not legal
check_macros

# Hold the reset synchroniser and its test bypass at the rst_n pin
# The bypass drives every reset pin in shift mode, where rst_n must reach them within 7.5 ns of its
# budget. Placed by its loads, it stood 600 um east of the pin, and the shift mode's recovery missed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_port [$block findBTerm rst_n]
set reset_y [expr {([[$reset_port getBBox] yMin] + [[$reset_port getBBox] yMax]) / 2}]
set reset_x [expr {[[$block getCoreArea] xMin] + round($reset_cell_inset * $dbu)}]
set reset_cells {}
foreach iterm [[$reset_port getNet] getITerms] {
  lappend reset_cells [$iterm getInst]
}
if {[llength $reset_cells] == 0} { error "global_place: nothing on rst_n" }
foreach inst $reset_cells {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus LOCKED
  puts "global_place: [$inst getName] held at the rst_n pin"
  incr reset_x [expr {round($reset_cell_step * $dbu)}]
}

# Place timing-driven
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach inst $reset_cells { $inst setPlacementStatus PLACED }

report_stage_timing 4_global_place

# Stop on supply pins left open, the buffers of timing-driven placement among them
if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
check_supplies

save_stage 4_global_place
