# Lane picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(LANE_DEF)
save_image -width 3000 $::env(LANE_IMAGE)
puts "picture: $::env(LANE_IMAGE)"
