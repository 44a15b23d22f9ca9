# Tracker placement picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $lane_lef
read_def $build/detail_place.def

# Draw the die with cells, lanes and fences
# The supply nets and pin shapes are hidden, because the straps over the lanes cover the strip's cells.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Pins false} -display_option {Misc/Regions true} \
  [file normalize $reports/tracker_placed.png]
