# Lane global placement

source [file dirname [info script]]/stage.tcl
open_stage 3_pdn

# Stop on endpoints that no constraint times
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "global_place: unconstrained endpoints, listed above"
}

# Stop on macros that are not legal
check_macros

# Place timing-driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

report_stage_timing 4_global_place

# Stop on supply pins left open, the buffers of timing-driven placement among them
if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
check_supplies

save_stage 4_global_place
