# Tracker global placement

source [file dirname [info script]]/stage.tcl
open_stage pdn

# Place the strip
set_routing_layers -signal $signal_layers
global_placement -density $place_density -pad_left 1 -pad_right 1
report_stage_timing global_place

save_stage global_place
