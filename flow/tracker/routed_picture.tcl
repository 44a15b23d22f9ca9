# Tracker routed picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $lane_lef
read_def $build/final/tracker.def

# Draw the die with its wires
# The supply nets are hidden, because the straps over the lanes cover the strip's routes.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $reports/tracker_routed.png]
puts "picture: $reports/tracker_routed.png"
