# Tracker scan stitch

source [file dirname [info script]]/stage.tcl
open_stage global_place

# Collect the strip's scan flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins [dict values $scan_swap]
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} continue
  if {[string match $synchronizer_pattern [$inst getName]]} {
    lappend synchronizer $inst
  } else {
    lappend flops $inst
  }
}
puts "scan: [llength $flops] flops and [llength $synchronizer] synchroniser stages"

# Order the synchroniser stages along their data path
# A chain must never leave a synchroniser stage for another flop, so the stages stay together,
# each one's SCD on the previous stage's output.
proc feeds {from to} {
  set net [[$from findITerm Q] getNet]
  expr {$net ne "NULL" && [[$to findITerm D] getNet] eq $net}
}
set synchronizer [lsort -command {apply {{a b} {
  if {[feeds $a $b]} { return -1 }
  if {[feeds $b $a]} { return 1 }
  return 0
}}} $synchronizer]

# Make a unit of each flop, and one of the synchroniser at its centre
proc place_of {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
set units {}
foreach inst $flops {
  lassign [place_of $inst] x y
  lappend units [list $x $y [list $inst]]
}
if {[llength $synchronizer]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $synchronizer {
    lassign [place_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set size [llength $synchronizer]
  lappend units [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $synchronizer]
}
set count [expr {[llength $flops] + [llength $synchronizer]}]

# Order units in rows across their span, from one point towards another
# The rows run north or south, whichever makes the hops in and out shorter, and their count is odd
# when the points stand on opposite sides, so that the last row ends on the side of the second point.
proc serpentine {units from to} {
  if {[llength $units] < 2} { return $units }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1e-3}]
  set high [expr {$low + $height}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set north [expr {abs($low - $from_y) + abs($high - $to_y) <= abs($high - $from_y) + abs($low - $to_y)}]
  set start_west [expr {abs($from_x - $west) <= abs($from_x - $east)}]
  set end_west [expr {abs($to_x - $west) <= abs($to_x - $east)}]
  set rows [expr {max(1, int(ceil($height / $::scan_row)))}]
  if {($rows % 2 == 0) != ($start_west == $end_west)} { incr rows }
  set keyed {}
  foreach unit $units {
    set row [expr {min($rows - 1, int(([lindex $unit 1] - $low) / $height * $rows))}]
    if {!$north} { set row [expr {$rows - 1 - $row}] }
    set x [lindex $unit 0]
    lappend keyed [list $row [expr {($row % 2 == 0) == $start_west ? $x : -$x}] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Take the unit that holds the flop nearest a point
# The synchroniser can start a segment with its first stage but ends none, since sign-off's
# crossing check fails a chain that ends on a synchroniser stage.
proc take_nearest {point end} {
  lassign $point px py
  set best ""
  set best_distance Inf
  dict for {index unit} $::free_units {
    set members [lindex $unit 2]
    if {[llength $members] > 1} {
      if {$end eq "last"} continue
      set members [lrange $members 0 0]
    }
    foreach inst $members {
      lassign [place_of $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
  }
  if {$best eq ""} { error "scan: no flop left for the $end end of a segment" }
  set members [lindex [dict get $::free_units $best] 2]
  dict unset ::free_units $best
  return $members
}

# Find where each segment enters from its lane pair and where it leaves
# Segments 0 to 3 follow lane 1 in the north half, segments 4 to 7 lane 3 in the south half.
set entries {}
set exits {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set lane [expr {$chain < $lane_scan_chains ? "u_lane1" : "u_lane3"}]
  set pin [[$block findInst $lane] findITerm "scan_out\[[expr {$chain % $lane_scan_chains}]\]"]
  lassign [$pin getAvgXY] found x y
  if {!$found} { error "scan: $lane has no scan_out\[[expr {$chain % $lane_scan_chains}]\] shape" }
  lappend entries [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend exits [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Take each segment's first flop nearest its lane pin and its last nearest its scan_out port
set free_units {}
set index 0
foreach unit $units { dict set free_units [incr index] $unit }
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [take_nearest [lindex $entries $chain] first]
  lappend tails [take_nearest [lindex $exits $chain] last]
}

# Deal the other units into strips from north to south, one a segment
# Each strip holds what its segment needs beside its first and last flops, so the segments
# come out equal within one flop.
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

# Run each strip in rows from its segment's first flop to its last
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $heads $chain]
  set from [place_of [lindex $members end]]
  set to [place_of [lindex $tails $chain 0]]
  foreach unit [serpentine [lindex $strips $chain] $from $to] {
    set members [concat $members [lindex $unit 2]]
  }
  lappend segments [concat $members [lindex $tails $chain]]
}

# Stitch each segment from its lane pair's scan output to its scan_out port
# The RTL wires lanes 0 and 2 to the scan_in ports and the second lane of each pair to the
# scan_out ports, so the segments go last and only the scan_out ports, which the comparison with
# the RTL leaves out, change their driver.
set scan_enable [[$block findBTerm scan_en] getNet]
set out [open $reports/scan_chains.rpt w]
puts $out [format "%-6s %7s %10s %8s %8s  %-50s %s" chain flops "wire (um)" "in (um)" "out (um)" first last]
set chain 0
foreach segment $segments {
  set lane [expr {$chain < $lane_scan_chains ? "u_lane1" : "u_lane3"}]
  set lane_chain [expr {$chain % $lane_scan_chains}]
  set pin [[$block findInst $lane] findITerm "scan_out\[$lane_chain\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[$pin getNet] eq "NULL" || [$pin getNet] ne $port_net} { error "scan: scan_out\[$chain\] is not driven by $lane" }

  # Give the lane's scan output a net of its own for the segment
  set previous [odb::dbNet_create $block "scan_${lane}_out_$lane_chain"]
  $pin disconnect
  $pin connect $previous
  set wire 0.0
  set last_place ""
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
    set here [place_of $inst]
    if {$last_place ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $last_place 0]) + abs([lindex $here 1] - [lindex $last_place 1])}]
    }
    set last_place $here
  }

  # Let the segment's last flop drive the port
  $port disconnect
  $port connect $previous
  odb::dbNet_destroy $port_net

  # Report the ends and their distances from the lane pin and the port
  set first [lindex $segment 0]
  set last [lindex $segment end]
  lassign [lindex $entries $chain] pin_x pin_y
  lassign [place_of $first] x y
  set in_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  lassign [lindex $exits $chain] pin_x pin_y
  lassign $last_place x y
  set out_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  puts $out [format "%-6d %7d %10.0f %8.1f %8.1f  %-50s %s" $chain [llength $segment] $wire \
    $in_distance $out_distance [$first getName] [$last getName]]
  puts [format "scan: chain %d runs through %s and %s, then %d strip flops (%.0f um) from %s at %.1f um to %s at %.1f um" \
    $chain [expr {$chain < $lane_scan_chains ? "u_lane0" : "u_lane2"}] $lane [llength $segment] $wire \
    [$first getName] $in_distance [$last getName] $out_distance]
  incr chain
}
close $out

# Check that the first lane of each pair still takes its scan_in ports
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set lane [expr {$chain < $lane_scan_chains ? "u_lane0" : "u_lane2"}]
  set pin [[$block findInst $lane] findITerm "scan_in\[[expr {$chain % $lane_scan_chains}]\]"]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$pin getNet] eq "NULL" || [$pin getNet] ne [$port getNet]} {
    error "scan: $lane does not take scan_in\[$chain\]"
  }
}

save_stage scan_stitch
