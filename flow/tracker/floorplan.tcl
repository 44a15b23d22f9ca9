# Tracker floorplan

source [file dirname [info script]]/stage.tcl

# Read the netlist with the lane abstract
read_physical
read_views slow
read_verilog $::env(TRACKER_NETLIST)
link_design $design
read_sdc $::env(TRACKER_SDC)

# Size the die from the lane abstract
set db [ord::get_db]
set lane_master [$db findMaster lane]
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_x [expr {$core_margin_x + $strip_width + $strip_gap}]
set stack_height [expr {4 * $lane_height + 3 * $lane_channel}]
set core_width [expr {ceil(($strip_width + $strip_gap + $lane_width) / $site_width) * $site_width}]
set core_height [expr {ceil($stack_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "floorplan: lane $lane_width x $lane_height um, die $die_width x $die_height um"
initialize_floorplan -site $site \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]"
source $platform/make_tracks.tcl

# Stack the lanes north to south
set top [expr {$core_margin_y + $core_height}]
foreach lane $lanes {
  set top [expr {$top - $lane_height}]
  place_macro -macro_name $lane -location "$lane_x $top" -orientation $lane_orientation
  set top [expr {$top - $lane_channel}]
}

# Cut the rows under the lanes and across their channels
cut_rows -halo_width_x 2.0 -halo_width_y [expr {$lane_channel / 2 + 1.0}]
set block [ord::get_db_block]

# Fence each lane's register slices in the strip beside it
set strip_east [expr {$core_margin_x + $strip_width}]
foreach lane $lanes {
  set index [string index $lane end]
  set bounds [[$block findInst $lane] getBBox]
  set region [odb::dbRegion_create $block slices_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [microns [expr {$strip_east - $slice_width}]] [$bounds yMin] [microns $strip_east] [$bounds yMax]
  set group [odb::dbGroup_create $region slices_$lane]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $slice_patterns {
      if {[string match [format $pattern $index] [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "floorplan: no register slice cells found for $lane" }
  puts "floorplan: $count slice cells fenced beside $lane"
}

# Place the tone pins over the lanes' tone pins
proc place_tone_pins {lane port edge} {
  set block [ord::get_db_block]
  set inst [$block findInst $lane]
  set origin [$inst getLocation]
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first "$port\[" $name] != 0} continue
    set mterm [[$inst getMaster] findMTerm $name]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([lindex $origin 0] + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
    set width [expr {([$shape xMax] - [$shape xMin]) / double($dbu)}]
    set y [expr {$edge eq "north" ? [lindex [ord::get_die_area] 3] : 0.0}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location "$x $y" \
      -pin_size "$width $::tone_pin_length" -force_to_die_boundary
  }
}
place_tone_pins u_lane0 tone_in north
place_tone_pins u_lane3 tone_out south

# Place the other pins at the middle of the west edge
set middle [expr {$die_height / 2.0}]
set west [get_ports -filter "name !~ tone_*" *]
set_io_pin_constraint -pin_names $west \
  -region left:[expr {$middle - $west_pin_span / 2}]-[expr {$middle + $west_pin_span / 2}]
place_pins -hor_layers $west_pin_layers -ver_layers {Metal2} -min_distance 0.84

save_stage floorplan
