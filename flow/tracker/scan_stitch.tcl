# Tracker scan stitch

source [file dirname [info script]]/stage.tcl
open_stage global_place

# Collect the strip's scan flops
set block [ord::get_db_block]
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
# A chain must never leave a synchroniser stage for another flop, so the stages stay together
# at the head of segment 0, each one's SCD on the previous stage's output.
proc feeds {from to} {
  set net [[$from findITerm Q] getNet]
  expr {$net ne "NULL" && [[$to findITerm D] getNet] eq $net}
}
set synchronizer [lsort -command {apply {{a b} {
  if {[feeds $a $b]} { return -1 }
  if {[feeds $b $a]} { return 1 }
  return 0
}}} $synchronizer]

# Cut the strip into segments by location
# Segments 0 to 3 feed lane 0 in the north half, segments 4 to 7 lane 2 in the south half.
# Within a segment the chain runs south in rows of scan_row microns, turning at each row.
set row [microns $scan_row]
set placed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {$y / $row}]
  lappend placed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
}
set placed [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $placed]]
set count [llength $placed]
set segments {}
for {set segment 0} {$segment < $scan_chains} {incr segment} {
  set first [expr {$segment * $count / $scan_chains}]
  set last [expr {($segment + 1) * $count / $scan_chains - 1}]
  lappend segments [lmap item [lrange $placed $first $last] { lindex $item 0 }]
}
lset segments 0 [concat $synchronizer [lindex $segments 0]]

# Stitch each segment from its scan_in port into its lane
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach segment $segments {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
  }
  set lane [expr {$chain < $lane_scan_chains ? "u_lane0" : "u_lane2"}]
  set pin [[$block findInst $lane] findITerm "scan_in\[[expr {$chain % $lane_scan_chains}]\]"]
  $pin disconnect
  $pin connect $previous
  puts "scan: chain $chain has [llength $segment] strip flops, then $lane"
  incr chain
}

# Check that the second lane of each pair drives its scan_out ports
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set lane [expr {$chain < $lane_scan_chains ? "u_lane1" : "u_lane3"}]
  set pin [[$block findInst $lane] findITerm "scan_out\[[expr {$chain % $lane_scan_chains}]\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$pin getNet] eq "NULL" || [$pin getNet] ne [$port getNet]} {
    error "scan: scan_out\[$chain\] is not driven by $lane"
  }
}

save_stage scan_stitch
