# Lane floorplan

source [file dirname [info script]]/stage.tcl

# Read the netlist
read_physical
read_views slow
read_verilog $::env(LANE_NETLIST)
link_design $design
read_sdc $::env(LANE_SDC)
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

# Derive the outline
set core_height [expr {$core_rows * $row_height}]
set routed_area [expr {$cell_area * (1.0 + $repair_allowance)}]
set derived_width [expr {($routed_area / $target_utilization + $macro_area) / $core_height}]
set least_width [expr {$least_logic_width + 2 * $macro_halo + $bank_width + $corridor_width}]
set core_width [expr {max($derived_width, $least_width)}]
set sites [expr {int(ceil($core_width / $track_x_pitch))}]
set core_width [expr {$sites * $track_x_pitch}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

set out [open $reports/outline.rpt w]
foreach {label value} [list \
    "flops mapped to scan twins" $flops \
    "standard-cell area as scan netlist (um2)" [format %.0f $cell_area] \
    "allowance for tree, hold and repair" $repair_allowance \
    "expected routed cell area (um2)" [format %.0f $routed_area] \
    "macro area (um2)" [format %.0f $macro_area] \
    "target utilization" $target_utilization \
    "core height (um)" [format %.2f $core_height] \
    "derived core width (um)" [format %.2f $derived_width] \
    "least core width (um)" [format %.2f $least_width] \
    "core width (um)" [format %.2f $core_width] \
    "core area free of macros (um2)" [format %.0f $free_area] \
    "scan netlist utilization" [format %.3f [expr {$cell_area / $free_area}]] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height]] {
  puts $out [format "%-44s %s" $label $value]
  puts [format "floorplan: %-44s %s" $label $value]
}
close $out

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
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set column_x [expr {$core_x0 + floor(($core_width - $corridor_width - $macro_halo - $bank_width) / $track_x_pitch) * $track_x_pitch}]
set diagonal_x [expr {$column_x + floor(($bank_width - $diagonal_width) / $track_x_pitch) * $track_x_pitch}]
set y [expr {$core_y0 + [snap_up $south_channel $row_height]}]
set placements [list [list $diagonal $diagonal_x $y R0]]
set y [expr {$core_y0 + [snap_up [expr {$y - $core_y0 + $diagonal_height + $pair_gap}] $row_height]}]
foreach {upper lower} [lreverse $banks] {
  # Reversed: bank 3 (MX) lowest, then bank 2 (R0), bank 1 (MX), bank 0 (R0)
  lappend placements [list $upper $column_x $y MX]
  set y [expr {$core_y0 + [snap_up [expr {$y - $core_y0 + $bank_height + $pin_channel}] $row_height]}]
  lappend placements [list $lower $column_x $y R0]
  set y [expr {$core_y0 + [snap_up [expr {$y - $core_y0 + $bank_height + $pair_gap}] $row_height]}]
}
set column_top [expr {[lindex $placements end 2] + $bank_height}]
if {$column_top > $core_y1 - $macro_halo} {
  error "floorplan: the macro column ends at $column_top, above the core top $core_y1 less the halo"
}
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
blockage $corridor_x0 $region_y1 $core_x1 $core_y1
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

# Place the tone pins at the same x in the corridor
# Each x carries two pins, one on each vertical layer, to fit 269 bits into the corridor.
set tone_bits [llength [get_ports tone_in*]]
set columns [expr {($tone_bits + 1) / 2}]
set pin_x0 [expr {$corridor_x0 + round(($corridor_width - ($columns - 1) * $tone_pin_pitch) / 2 / $track_x_pitch) * $track_x_pitch}]
for {set bit 0} {$bit < $tone_bits} {incr bit} {
  set x [expr {$pin_x0 + ($bit / 2) * $tone_pin_pitch}]
  set layer [lindex $tone_pin_layers [expr {$bit % 2}]]
  place_pin -pin_name "tone_in\[$bit\]" -layer $layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "tone_out\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary
}

# Place the other pins on the west edge
place_pins -hor_layers $west_pin_layers -ver_layers [lindex $tone_pin_layers 0] \
  -exclude top:* -exclude bottom:* -exclude right:*

save_stage 1_floorplan
