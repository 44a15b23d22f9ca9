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

# Order items in rows across their span, from one point towards another
# The rows run north or south, whichever makes the hops in and out shorter, and their count is even
# when both points stand on the same side, so that the last row ends on the side of the second point.
# Without points the rows start in the south-west and end in the north-west.
proc serpentine {items x_index y_index {from {}} {to {}}} {
  if {[llength $items] < 2} { return $items }
  set xs [lmap item $items { lindex $item $x_index }]
  set ys [lmap item $items { lindex $item $y_index }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1e-3}]
  set high [expr {$low + $height}]
  set north 1
  set start_west 1
  set end_west 1
  if {[llength $from]} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set north [expr {abs($low - $from_y) + abs($high - $to_y) <= abs($high - $from_y) + abs($low - $to_y)}]
    set start_west [expr {abs($from_x - $west) <= abs($from_x - $east)}]
    set end_west [expr {abs($to_x - $west) <= abs($to_x - $east)}]
  }
  set rows [expr {max(1, int(ceil($height / $::scan_row_height)))}]
  if {($rows % 2 == 0) != ($start_west == $end_west)} { incr rows }
  set keyed {}
  foreach item $items {
    set row [expr {min($rows - 1, int(([lindex $item $y_index] - $low) / $height * $rows))}]
    if {!$north} { set row [expr {$rows - 1 - $row}] }
    set x [lindex $item $x_index]
    lappend keyed [list $row [expr {($row % 2 == 0) == $start_west ? $x : -$x}] $item]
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

# Find the centre of a scan port
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Take the unit that holds the flop nearest a point, with that flop at the given end
# A flop of the reset synchronizer never ends a chain, since sign-off's crossing check fails that.
proc take_nearest {point end} {
  lassign $point px py
  set best ""
  set best_distance Inf
  dict for {index unit} $::free_units {
    foreach flop [lindex $unit 2] {
      if {$end eq "last" && [dict exists $::synchronizers [[lindex $flop 0] getName]]} continue
      set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $flop]
      }
    }
  }
  if {$best eq ""} { error "scan_stitch: no flop left for the $end end of a chain" }
  lassign $best index chosen
  set rest [lsearch -all -inline -exact -not [lindex [dict get $::free_units $index] 2] $chosen]
  dict unset ::free_units $index
  set rest [serpentine $rest 1 2]
  if {$end eq "first"} { return [concat [list $chosen] $rest] }
  concat $rest [list $chosen]
}

# Take each chain's first and last flop, nearest its scan_in and scan_out pins
set free_units {}
set index 0
foreach unit $units { dict set free_units [incr index] $unit }
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [take_nearest [port_centre "scan_in\[$chain\]"] first]
  lappend tails [take_nearest [port_centre "scan_out\[$chain\]"] last]
}

# Deal the other units into strips from north to south, one a chain
# Each strip holds what its chain needs beside its first and last units, so the chains come out
# equal within half a unit.
set strips {}
set bounds {}
set bound 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend strips {}
  set share [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
  incr bound [expr {$share - [llength [lindex $heads $chain]] - [llength [lindex $tails $chain]]}]
  lappend bounds $bound
}
set chain 0
set placed 0
foreach unit [lsort -real -decreasing -index 1 [dict values $free_units]] {
  set size [llength [lindex $unit 2]]
  while {$chain < $scan_chains - 1 && $placed + $size / 2.0 > [lindex $bounds $chain]} { incr chain }
  lset strips $chain [concat [lindex $strips $chain] [list $unit]]
  incr placed $size
}

# Run each strip in rows from its chain's first unit to its last
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [lindex $heads $chain]
  set tail [lindex $tails $chain]
  set members $head
  set from [lrange [lindex $head end] 1 2]
  set to [lrange [lindex $tail 0] 1 2]
  foreach unit [serpentine [lindex $strips $chain] 0 1 $from $to] {
    set members [concat $members [lindex $unit 2]]
  }
  lappend chains [concat $members $tail]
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
puts $out [format "%-6s %7s %10s %8s %8s  %-60s %s" chain flops "wire (um)" "in (um)" "out (um)" first last]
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

  # Report the ends and their distances from the pins
  lassign [lindex $members 0] first first_x first_y
  lassign [port_centre "scan_in\[$chain\]"] pin_x pin_y
  set in_distance [expr {abs($first_x - $pin_x) + abs($first_y - $pin_y)}]
  lassign [port_centre "scan_out\[$chain\]"] pin_x pin_y
  set out_distance [expr {abs($last_x - $pin_x) + abs($last_y - $pin_y)}]
  set last [lindex $members end 0]
  puts $out [format "%-6d %7d %10.0f %8.1f %8.1f  %-60s %s" $chain [llength $members] $wire \
    $in_distance $out_distance [$first getName] [$last getName]]
  puts [format "scan_stitch: chain %d, %d flops, %.0f um, from %s at %.1f um to %s at %.1f um" $chain \
    [llength $members] $wire [$first getName] $in_distance [$last getName] $out_distance]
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
