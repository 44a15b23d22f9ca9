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
# Segments 0 to 3 follow lane 1 in the north half, segments 4 to 7 lane 3 in the south half.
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

# Stitch each segment from its lane pair's scan output to its scan_out port
# The RTL wires lanes 0 and 2 to the scan_in ports and the second lane of each pair to the
# scan_out ports, so the segments go last and only the scan_out ports, which the comparison with
# the RTL leaves out, change their driver.
set scan_enable [[$block findBTerm scan_en] getNet]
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
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # Let the segment's last flop drive the port
  $port disconnect
  $port connect $previous
  odb::dbNet_destroy $port_net
  puts "scan: chain $chain runs through [expr {$chain < $lane_scan_chains ? "u_lane0" : "u_lane2"}] and $lane, then [llength $segment] strip flops"
  incr chain
}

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
