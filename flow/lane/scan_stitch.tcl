# Scan chain stitching by location

source [file dirname [info script]]/stage.tcl
open_stage 4_global_place
set block [ord::get_db_block]

# Collect the scan flops
set scan_masters [dict values $scan_swap]
set synchronizers {}
foreach {module name} [module_instances reset_sync] {
  foreach inst [members $name] { dict set synchronizers [$inst getName] 1 }
}
set flops {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  set clock [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list $inst [expr {$x / 1e3}] [expr {$y / 1e3}] $clock]
  if {[dict exists $synchronizers [$inst getName]]} { incr synchronizer_flops }
}
set count [llength $flops]
puts "scan_stitch: $count scan flops, $synchronizer_flops of them in synchronizers"

# Order items in an even number of rows, east and west in turn
# Both ends then lie on the west side, where the scan ports stand.
proc serpentine {items x_index y_index} {
  if {[llength $items] < 2} { return $items }
  set ys [lmap item $items { lindex $item $y_index }]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1e-3}]
  set rows [expr {2 * max(1, int(ceil($height / (2 * $::scan_row_height))))}]
  set keyed {}
  foreach item $items {
    set row [expr {min($rows - 1, int(([lindex $item $y_index] - $low) / $height * $rows))}]
    set x [lindex $item $x_index]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Group the tone register and the flops of each gated clock into units at their centres
# The tone register stays in one piece, so that its outputs see short scan hops only.
set main_clock [[[$block findBTerm clk] getNet] getName]
set tone_cells {}
foreach {module name} [module_instances tone_stage] {
  foreach inst [members $name] { dict set tone_cells [$inst getName] 1 }
}
set units {}
set grouped {}
foreach flop $flops {
  lassign $flop inst x y clock
  if {[dict exists $tone_cells [$inst getName]]} {
    dict lappend grouped tone_register $flop
  } elseif {$clock ne $main_clock} {
    dict lappend grouped $clock $flop
  } else {
    lappend units [list $x $y [list $flop]]
  }
}
dict for {key members} $grouped {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set size [llength $members]
  lappend units [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] [serpentine $members 1 2]]
}
puts "scan_stitch: [expr {[dict size $grouped] - 1}] gated clocks and the tone register kept together"

# Deal the units into strips from north to south
set units [lsort -real -decreasing -index 1 $units]
set strips {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend strips {} }
set placed 0
foreach unit $units {
  set chain [expr {min($scan_chains - 1, $placed * $scan_chains / $count)}]
  lset strips $chain [concat [lindex $strips $chain] [list $unit]]
  incr placed [llength [lindex $unit 2]]
}

# Run each strip in rows
set order {}
foreach strip $strips {
  foreach unit [serpentine $strip 0 1] {
    foreach flop [lindex $unit 2] { lappend order $flop }
  }
}

# Cut the order into chains of equal length
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $order $first $last]
  # End no chain on a flop of the reset synchronizer, since sign-off's crossing check fails that.
  set end [expr {[llength $members] - 1}]
  while {[dict exists $synchronizers [[lindex $members $end 0] getName]]} { incr end -1 }
  if {$end < [llength $members] - 1} {
    set tail [lrange $members $end+1 end]
    set members [concat [lrange $members 0 $end-1] $tail [list [lindex $members $end]]]
  }
  lappend chains $members
}

# Get the net on a pin, made if missing
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drive a long hop from a buffer beside its source flop
# The buffer keeps the scan wire off the functional net, the tone outputs among them.
proc hop_buffer {net x y} {
  set block [ord::get_db_block]
  set name "scan_hop_[incr ::hop_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::scan_hop_cell 0]] $name]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $::scan_hop_cell 1]] connect $net
  # Name the driven net apart from its buffer, so a written netlist has no cell and signal of one name
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm [lindex $::scan_hop_cell 2]] connect $out
  return $out
}

# Remove the buffers and ties that drove a net that nothing reads any more
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$driver getMaster] getName]]} continue
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unread $input }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Stitch the chains
set hop_buffers 0
set tie_net [$block findNet scan_data_tie]
$tie_net setDoNotTouch 0
set out [open $reports/scan_chains.rpt w]
puts $out [format "%-6s %7s %10s  %-40s %s" chain flops "wire (um)" first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set wire 0.0
  set last_x ""
  set link 0
  foreach flop $members {
    lassign $flop inst x y
    set data [$inst findITerm SCD]
    $data disconnect
    if {$last_x ne "" && abs($x - $last_x) + abs($y - $last_y) > $scan_hop_limit} {
      set previous [hop_buffer $previous $last_x $last_y]
    }
    $data connect $previous
    set previous [pin_net [$inst findITerm Q] "scan_chain_${chain}_[incr link]"]
    if {$last_x ne ""} { set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}] }
    set last_x $x
    set last_y $y
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port [$scan_out getBBox]
  set dbu [$block getDbUnitsPerMicron]
  if {abs([$port xMin] / $dbu - $last_x) + abs([$port yMin] / $dbu - $last_y) > $scan_hop_limit} {
    set previous [hop_buffer $previous $last_x $last_y]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} { remove_unread $old }
  puts $out [format "%-6d %7d %10.0f  %-40s %s" $chain [llength $members] $wire \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts [format "scan_stitch: chain %d, %d flops, %.0f um, ends on %s" $chain [llength $members] $wire \
    [[lindex $members end 0] getName]]
}
close $out
puts "scan_stitch: $hop_buffers hops over $scan_hop_limit um driven by buffers"

# Remove the tie that held scan data
set left [llength [$tie_net getITerms]]
if {$left != 1} { error "scan_stitch: [expr {$left - 1}] scan data pins still on the tie" }
foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
odb::dbNet_destroy $tie_net

# Check the chains end to end
set traced [trace_chains]
set stitched [lmap members $chains { llength $members }]
if {$traced ne $stitched} { error "scan_stitch: traced $traced flops, stitched $stitched" }

report_stage_timing 5_scan_stitch
save_stage 5_scan_stitch
