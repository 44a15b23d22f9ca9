# Lane floorplan

source [file dirname [info script]]/stage.tcl

# Read the netlist
read_physical
read_views slow
read_verilog $::env(LANE_NETLIST)
link_design $design
read_constraints $::env(LANE_SDC)
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# Measure the cells as scan flops
array set twin $scan_swap
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master [$db findMaster $twin([$master getName])]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Find the banks and the diagonal memory
set banks {}
set diagonal {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[string match *_2P_* [$master getName]]} {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number]} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
    }
    lappend banks [list $number $inst]
  } else {
    lappend diagonal $inst
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 4 || [llength $diagonal] != 1} {
  error "floorplan: expected 4 banks and 1 diagonal memory, found [llength $banks] and [llength $diagonal]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set diagonal_master [$diagonal getMaster]
set diagonal_width [expr {[$diagonal_master getWidth] / 1000.0}]
set diagonal_height [expr {[$diagonal_master getHeight] / 1000.0}]
puts "floorplan: banks [lmap bank $banks { $bank getName }], diagonal [$diagonal getName]"

# Read the stack sizes of the tracker
set file [open $tracker_settings]
set text [read $file]
close $file
foreach name {core_margin_x core_margin_y strip_width strip_gap lane_channel site_width row_height tone_port_rows lanes} {
  if {![regexp -line "^set $name (.+)$" $text -> value]} { error "floorplan: $name missing from $tracker_settings" }
  set tracker($name) [lindex $value 0]
}
set lane_count [llength $tracker(lanes)]

# Derive the outline
# Height and width are solved together: the core area gives the target utilization and the
# tracker die is outline_aspect times as tall as wide. With the stack's fixed sizes
# extra_width and extra_height, aspect x (W + extra_width) = lanes x H + extra_height and
# H x W = core area, a quadratic in W.
set routed_area [expr {$cell_area * (1.0 + $repair_allowance + $spare_allowance)}]
set needed_area [expr {$routed_area / $target_utilization + $macro_area}]
set extra_width [expr {2 * $core_margin_x + $tracker(strip_width) + $tracker(strip_gap) + 2 * $tracker(core_margin_x)}]
set port_band [expr {$tracker(tone_port_rows) * $tracker(row_height)}]
set extra_height [expr {$lane_count * 2 * $core_margin_y + ($lane_count - 1) * $tracker(lane_channel) + 2 * $port_band + 2 * $tracker(core_margin_y)}]
set linear [expr {$outline_aspect * $extra_width - $extra_height}]
set solved_width [expr {(-$linear + sqrt($linear * $linear + 4 * $outline_aspect * $lane_count * $needed_area)) / (2 * $outline_aspect)}]
set solved_height [expr {$needed_area / $solved_width}]

# Round the height up to rows and the width up to sites
set core_rows [expr {int(ceil($solved_height / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set derived_width [expr {$needed_area / $core_height}]
set least_width [expr {$least_logic_width + 2 * $macro_halo + $bank_width + $corridor_width}]
set core_width [expr {max($derived_width, $least_width)}]
set sites [expr {int(ceil($core_width / $track_x_pitch - 1e-6))}]
set core_width [expr {$sites * $track_x_pitch}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Size the tracker die as its floorplan does
set tracker_core_width [expr {ceil(($tracker(strip_width) + $tracker(strip_gap) + $die_width) / $tracker(site_width) - 1e-6) * $tracker(site_width)}]
set tracker_core_height [expr {ceil(($lane_count * $die_height + ($lane_count - 1) * $tracker(lane_channel)) / $tracker(row_height) - 1e-6) * $tracker(row_height) + 2 * $port_band}]
set tracker_width [expr {$tracker_core_width + 2 * $tracker(core_margin_x)}]
set tracker_height [expr {$tracker_core_height + 2 * $tracker(core_margin_y)}]

set figures [list \
    "flops mapped to scan twins" $flops \
    "standard-cell area as scan netlist (um2)" [format %.0f $cell_area] \
    "allowance for tree, hold and repair" $repair_allowance \
    "allowance for spare modules" $spare_allowance \
    "expected routed cell area (um2)" [format %.0f $routed_area] \
    "macro area (um2)" [format %.0f $macro_area] \
    "target utilization" $target_utilization \
    "core area needed (um2)" [format %.0f $needed_area] \
    "tracker aspect wanted" $outline_aspect \
    "solved core (um)" [format "%.2f x %.2f" $solved_width $solved_height] \
    "core height (um)" [format "%.2f, %d rows" $core_height $core_rows] \
    "derived core width (um)" [format %.2f $derived_width] \
    "least core width (um)" [format %.2f $least_width] \
    "core width (um)" [format %.2f $core_width] \
    "core area free of macros (um2)" [format %.0f $free_area] \
    "scan netlist utilization" [format %.3f [expr {$cell_area / $free_area}]] \
    "expected routed utilization" [format %.3f [expr {$routed_area / $free_area}]] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
    "tracker die (um)" [format "%.2f x %.2f" $tracker_width $tracker_height] \
    "tracker aspect" [format %.3f [expr {$tracker_height / $tracker_width}]]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make the tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Place the macro column
# Rows snap the macros to whole rows, so each channel is a little wider than asked.
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set column_x [expr {$core_x0 + floor(($core_width - $corridor_width - $macro_halo - $bank_width) / $track_x_pitch) * $track_x_pitch}]
set diagonal_x [expr {$column_x + floor(($bank_width - $diagonal_width) / $track_x_pitch) * $track_x_pitch}]

# Stack the pairs down from the north edge
# Bank 0 (R0) over bank 1 (MX), then bank 2 (R0) over bank 3 (MX), each pair around its pin channel.
set pair_pitch [snap_up [expr {$bank_height + $pin_channel}] $row_height]
set bank_pitch [snap_up [expr {$bank_height + $pair_gap}] $row_height]
set bank_y(0) [expr {$core_y0 + [snap_down [expr {$core_height - $north_margin - $bank_height}] $row_height]}]
set bank_y(1) [expr {$bank_y(0) - $pair_pitch}]
set bank_y(2) [expr {$bank_y(1) - $bank_pitch}]
set bank_y(3) [expr {$bank_y(2) - $pair_pitch}]

# Close the column with the diagonal memory on the south channel
set diagonal_y [expr {$core_y0 + [snap_up $south_channel $row_height]}]
set spare [expr {$bank_y(3) - $diagonal_y - $diagonal_height - $pair_gap}]
if {$spare < 0} {
  error [format "floorplan: the macro column is %.2f um taller than the core" [expr {-$spare}]]
}

# Share the spare height between the pairs and the gap above the diagonal memory
set shift [snap_down [expr {$spare * $spare_between_pairs}] $row_height]
foreach index {2 3} { set bank_y($index) [expr {$bank_y($index) - $shift}] }
set placements [list [list $diagonal $diagonal_x $diagonal_y R0]]
foreach index {3 2 1 0} orientation {MX R0 MX R0} {
  lappend placements [list [lindex $banks $index] $column_x $bank_y($index) $orientation]
}
lappend figures \
  "pin channels (um)" [format %.2f [expr {$pair_pitch - $bank_height}]] \
  "gap between the pairs (um)" [format %.2f [expr {$bank_y(1) - $bank_y(2) - $bank_height}]] \
  "gap above the diagonal memory (um)" [format %.2f [expr {$bank_y(3) - $diagonal_y - $diagonal_height}]] \
  "north margin (um)" [format %.2f [expr {$core_y1 - $bank_y(0) - $bank_height}]]

# Write the outline figures
set out [open $reports/outline.rpt w]
foreach {label value} $figures {
  puts $out [format "%-44s %s" $label $value]
  puts [format "floorplan: %-44s %s" $label $value]
}
close $out

# Place the macros
foreach placement $placements {
  lassign $placement inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orientation \
    [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

# Cut the rows and block placement around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc blockage {x0 y0 x1 y1} {
  set dbu [$::block getDbUnitsPerMicron]
  odb::dbBlockage_create $::block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach placement $placements {
  set box [[lindex $placement 0] getBBox]
  blockage [expr {[$box xMin] / 1e3 - $macro_halo}] [expr {[$box yMin] / 1e3 - $macro_halo}] \
           [expr {[$box xMax] / 1e3 + $macro_halo}] [expr {[$box yMax] / 1e3 + $macro_halo}]
}

# Keep the corridor for the tone register
set corridor_x0 [expr {$core_x1 - $corridor_width}]
set region_y1 [expr {$core_y0 + $tone_region_bottom + $tone_region_height}]
set input_y0 [expr {$core_y1 - $tone_input_height}]
blockage $corridor_x0 $region_y1 $core_x1 $input_y0
if {$tone_region_bottom > 0} { blockage $corridor_x0 $core_y0 $core_x1 [expr {$core_y0 + $tone_region_bottom}] }

set tone_instances [module_instances tone_stage]
if {[llength $tone_instances] != 2} { error "floorplan: expected one instance of tone_stage, found [expr {[llength $tone_instances] / 2}]" }
set tone_name [lindex $tone_instances 1]
set tone_cells [members $tone_name]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block tone_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($corridor_x0 * $dbu)}] [expr {round(($core_y0 + $tone_region_bottom) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]
set group [odb::dbGroup_create $region tone_register]
foreach inst $tone_cells { $group addInst $inst }
puts "floorplan: [llength $tone_cells] cells of $tone_name in the region tone_register"

# Keep rows for the tone input buffers at the pins
# The region takes the port buffers that the clock tree stage adds.
set input_region [odb::dbRegion_create $block tone_input]
$input_region setRegionType INCLUSIVE
odb::dbBox_create $input_region [expr {round($corridor_x0 * $dbu)}] [expr {round($input_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
odb::dbGroup_create $input_region tone_input

# Place the tone pins at the same x in the corridor
# Each x carries two pins, one on each vertical layer, to fit 269 bits into the corridor.
set tone_bits [llength [get_ports tone_in*]]
set columns [expr {($tone_bits + 1) / 2}]
set pin_x0 [expr {$corridor_x0 + round(($corridor_width - ($columns - 1) * $tone_pin_pitch) / 2 / $track_x_pitch) * $track_x_pitch}]
for {set bit 0} {$bit < $tone_bits} {incr bit} {
  set x [expr {$pin_x0 + ($bit / 2) * $tone_pin_pitch}]
  set layer [lindex $tone_pin_layers [expr {$bit % 2}]]
  place_pin -pin_name "tone_in\[$bit\]" -layer $layer -location [list $x $die_height] -force_to_die_boundary \
    -pin_size [list $tone_pin_width $tone_pin_depth]
  place_pin -pin_name "tone_out\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary \
    -pin_size [list $tone_pin_width $tone_pin_depth]
}

# Place the other pins on the west edge
place_pins -hor_layers $west_pin_layers -ver_layers [lindex $tone_pin_layers 0] \
  -exclude top:* -exclude bottom:* -exclude right:*

save_stage 1_floorplan
