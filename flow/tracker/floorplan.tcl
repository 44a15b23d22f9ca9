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
set port_band [expr {$tone_port_rows * $row_height}]
set core_height [expr {ceil($stack_height / $row_height) * $row_height + 2 * $port_band}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "floorplan: lane $lane_width x $lane_height um, die $die_width x $die_height um"
initialize_floorplan -site $site \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]"
source $platform/make_tracks.tcl

# Stack the lanes north to south, below the rows of the tone input ports
set top [expr {$core_margin_y + $core_height - $port_band}]
foreach lane $lanes {
  set top [expr {$top - $lane_height}]
  place_macro -macro_name $lane -location "$lane_x $top" -orientation $lane_orientation
  set top [expr {$top - $lane_channel}]
}

# Cut the rows under the lanes and across their channels
cut_rows -halo_width_x 2.0 -halo_width_y [expr {$lane_channel / 2 + 1.0}]
set block [ord::get_db_block]

# Fence a set of strip cells in a box of the strip
# The box is stretched about its middle until the members fill at most fence_density of it, so
# a short pin span still leaves the legalizer room.
proc fence {name patterns x0 x1 y0 y1 floor ceiling} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        break
      }
    }
  }
  if {![llength $members]} { error "floorplan: no cells found for the fence $name" }
  set wanted [expr {$area / ($::fence_density * ($x1 - $x0))}]
  if {$y1 - $y0 < $wanted} {
    set middle [expr {($y0 + $y1) / 2.0}]
    set y0 [expr {$middle - $wanted / 2.0}]
    set y1 [expr {$middle + $wanted / 2.0}]
  }
  if {$y0 < $floor} { set y1 [expr {$y1 + $floor - $y0}]; set y0 $floor }
  if {$y1 > $ceiling} { set y0 [expr {max($floor, $y0 - ($y1 - $ceiling))}]; set y1 $ceiling }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "floorplan: %d cells fenced in %s, y %.1f to %.1f um, %.0f%% full" \
    [llength $members] $name $y0 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
  return [list $y0 $y1]
}

# Fence each half's bus slices at the middle, where its buses turn north or south
# The middle is the channel between lanes 1 and 2. These fences are sized first, and the slice
# fences of lanes 1 and 2 keep clear of them.
set strip_east [expr {$core_margin_x + $strip_width}]
set north_lane [[$block findInst u_lane1] getBBox]
set south_lane [[$block findInst u_lane2] getBBox]
set middle [expr {([$north_lane yMin] + [$south_lane yMax]) / 2.0 / $dbu}]
set north_edge [expr {$middle + $middle_gap / 2.0}]
set south_edge [expr {$middle - $middle_gap / 2.0}]
set north_box [fence middle_north [lmap pattern $middle_patterns { format $pattern 0 }] \
  [expr {$strip_east - $middle_width}] $strip_east $north_edge $north_edge $north_edge [expr {[$north_lane yMax] / double($dbu)}]]
set south_box [fence middle_south [lmap pattern $middle_patterns { format $pattern 1 }] \
  [expr {$strip_east - $middle_width}] $strip_east $south_edge $south_edge [expr {[$south_lane yMin] / double($dbu)}] $south_edge]

# Fence each lane's register slices beside its command and result pins
foreach lane $lanes {
  set index [string index $lane end]
  set inst [$block findInst $lane]
  set bounds [$inst getBBox]
  set low [$bounds yMax]
  set high [$bounds yMin]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match cmd_* $pin] && ![string match res_* $pin]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  if {$high < $low} { error "floorplan: no command or result pins found on $lane" }
  set floor [expr {[$bounds yMin] / double($dbu)}]
  set ceiling [expr {[$bounds yMax] / double($dbu)}]
  if {$lane eq "u_lane1"} { set floor [lindex $north_box 1] }
  if {$lane eq "u_lane2"} { set ceiling [lindex $south_box 0] }
  set patterns [lmap pattern $slice_patterns { format $pattern $index }]
  fence slices_$lane $patterns [expr {$strip_east - $slice_width}] $strip_east \
    [expr {max($floor, $low / double($dbu) - $slice_margin)}] [expr {min($ceiling, $high / double($dbu) + $slice_margin)}] \
    $floor $ceiling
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
