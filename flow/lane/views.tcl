# Lane views for the top

source [file dirname [info script]]/stage.tcl
set corner $::env(LANE_CORNER)
set views $build/views
file mkdir $views

# Load one corner only
# With several corners loaded, every view would take the slow clock-to-output.
read_physical
read_views $corner
read_db $build/6_detail_place.odb
set ::timing_views 1
read_sdc $::env(LANE_VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name lane_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
