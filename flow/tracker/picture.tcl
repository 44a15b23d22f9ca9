# Tracker placement picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $lane_lef
read_def $build/detail_place.def

# Draw the die with cells, lanes and pins
save_image -width 600 [file normalize $reports/tracker_placed.png]
