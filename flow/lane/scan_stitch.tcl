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

# Group the flops of each gated clock into one unit at its centre
set main_clock [[[$block findBTerm clk] getNet] getName]
set units {}
set gated {}
foreach flop $flops {
  lassign $flop inst x y clock
  if {$clock eq $main_clock} {
    lappend units [list $x $y [list $flop]]
  } else {
    dict lappend gated $clock $flop
  }
}
dict for {clock members} $gated {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set size [llength $members]
  lappend units [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] [lsort -real -index 1 $members]]
}
puts "scan_stitch: [dict size $gated] gated clocks kept together"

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

# Run each strip in rows, east and west in turn, over an even number of rows
# Both ends of a chain then lie near the west edge, where the scan ports stand.
set order {}
foreach strip $strips {
  set ys [lmap unit $strip { lindex $unit 1 }]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1e-3}]
  set rows [expr {2 * max(1, int(ceil($height / (2 * $scan_row_height))))}]
  set keyed {}
  foreach unit $strip {
    set row [expr {min($rows - 1, int(([lindex $unit 1] - $low) / $height * $rows))}]
    set x [lindex $unit 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    foreach flop [lindex $entry 2 2] { lappend order $flop }
  }
}

# Cut the order into chains of equal length
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $order $first $last]
  # End no chain on a synchronizer, whose first stage would then capture the scan output.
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

# Stitch the chains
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
    $data connect $previous
    set previous [pin_net [$inst findITerm Q] "scan_chain_${chain}_[incr link]"]
    if {$last_x ne ""} { set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}] }
    set last_x $x
    set last_y $y
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  puts $out [format "%-6d %7d %10.0f  %-40s %s" $chain [llength $members] $wire \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts [format "scan_stitch: chain %d, %d flops, %.0f um, ends on %s" $chain [llength $members] $wire \
    [[lindex $members end 0] getName]]
}
close $out

# Remove the tie that held scan data
set left [llength [$tie_net getITerms]]
if {$left != 1} { error "scan_stitch: [expr {$left - 1}] scan data pins still on the tie" }
foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
odb::dbNet_destroy $tie_net

report_stage_timing 5_scan_stitch
save_stage 5_scan_stitch
