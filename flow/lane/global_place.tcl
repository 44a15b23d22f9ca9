# Lane global placement

source [file dirname [info script]]/stage.tcl
open_stage 3_pdn

# Place timing-driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

report_stage_timing 4_global_place
save_stage 4_global_place
