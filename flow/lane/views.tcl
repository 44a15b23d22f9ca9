# Lane views for the top

source [file dirname [info script]]/stage.tcl
set corner $::env(LANE_CORNER)
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "6_detail_place"}]
set views [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "$build/views"}]
file mkdir $views

# Load one corner only
# With several corners loaded, every view would take the slow clock-to-output.
read_physical
read_views $corner
read_db $build/$stage.odb
set ::timing_views 1
source $platform/setRC.tcl

# Time the lane as its stage stands
# The routed lane has its tree, so its views carry the insertion and take the budgets from the mean arrival.
set routed [expr {$stage in {9_detail_route 10_fill}}]
if {$routed} {
  set ::clock_tree_built 1
  read_sdc $::env(LANE_VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  read_sdc $::env(LANE_VIEW_SDC)
  estimate_parasitics -placement
}
puts "views: $stage at the $corner corner, [expr {$routed ? {extracted wires, propagated clock} : {estimated wires, ideal clock}}]"

write_timing_model -library_name lane_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
