# Tracker detailed placement

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../spares.tcl
open_stage scan_stitch

# Let each fence keep the cells that repair put inside it
# The legalizer admits only members to a fence, and would throw these out of the strip.
proc adopt_repair_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
    puts "detail_place: $adopted repair cells join [$region getName]"
  }
}

# Build a net that reaches flops along the whole strip as a spine with one buffer for each band
# The spine runs up the middle of the strip from the net's driver, one buffer a band, and each
# spine buffer also drives the buffer of its band. The spine's nets and cells are kept from repair,
# which would otherwise buffer it again as a chain through every band, and size its buffers down to
# the smallest where the layout constraints see no path (rst_n to the lane pins, 5.1 ns to lane 0).
proc build_spine {net {keep_root 1}} {
  set block [ord::get_db_block]
  set name [$net getName]
  set band_height [microns $::reset_band_height]
  array set band_sinks {}
  set band_buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend band_sinks([expr {$y / $band_height}]) [list $iterm $x $y]
  }
  set bands [lsort -integer [array names band_sinks]]
  set first_band [lindex $bands 0]
  set last_band [lindex $bands end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set driver_y [lindex [[$driver getInst] getLocation] 1]
  }
  set driver_band [expr {min(max($driver_y / $band_height, $first_band), $last_band)}]
  set spine_x [microns [expr {$::core_margin_x + $::strip_width / 2.0}]]
  set spine_master [[ord::get_db] findMaster $::reset_spine_buffer]
  set band_master [[ord::get_db] findMaster $::reset_band_buffer]

  # Place a spine buffer in every band and a band buffer where the band has sinks
  for {set band $first_band} {$band <= $last_band} {incr band} {
    set spine($band) [odb::dbInst_create $block $spine_master ${name}_spine_$band]
    $spine($band) setLocation $spine_x [expr {$band * $band_height + $band_height / 2}]
    $spine($band) setPlacementStatus PLACED
    set spine_net($band) [odb::dbNet_create $block ${name}_spine_${band}_net]
    [$spine($band) findITerm X] connect $spine_net($band)
    if {![info exists band_sinks($band)]} continue
    set sinks $band_sinks($band)
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set buffer [odb::dbInst_create $block $band_master ${name}_band_$band]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend band_buffers $buffer
    set band_net [odb::dbNet_create $block ${name}_band_${band}_net]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $band_net
    }
    [$buffer findITerm A] connect $spine_net($band)
    [$buffer findITerm X] connect $band_net
  }

  # Chain the spine north and south from the driver's band
  [$spine($driver_band) findITerm A] connect $net
  for {set band [expr {$driver_band + 1}]} {$band <= $last_band} {incr band} {
    [$spine($band) findITerm A] connect $spine_net([expr {$band - 1}])
  }
  for {set band [expr {$driver_band - 1}]} {$band >= $first_band} {incr band -1} {
    [$spine($band) findITerm A] connect $spine_net([expr {$band + 1}])
  }
  if {$keep_root} { $net setDoNotTouch 1 }
  for {set band $first_band} {$band <= $last_band} {incr band} {
    $spine_net($band) setDoNotTouch 1
    if {$keep_root || $band != $driver_band} { $spine($band) setDoNotTouch 1 }
  }
  foreach buffer $band_buffers { $buffer setDoNotTouch 1 }
  puts "detail_place: $name now drives a spine of [expr {$last_band - $first_band + 1}] buffers from band\
    $driver_band and [llength $bands] band buffers"
}

# Find the strip's reset behind the test bypass on rst_n
set block [ord::get_db_block]
set bypass ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match $synchronizer_pattern [$inst getName]]} continue
  set bypass $inst
}
if {$bypass eq ""} { error "detail_place: no reset bypass on rst_n" }
set reset_net [[$bypass getFirstOutput] getNet]
set reset_pins [llength [lsearch -all [lmap iterm [$reset_net getITerms] {[$iterm getMTerm] getName}] RESET_B]]
puts "detail_place: strip reset [$reset_net getName] from [$bypass getName] reaches $reset_pins reset pins"
$bypass swapMaster [[ord::get_db] findMaster $reset_bypass_cell]

# Find the tie that holds the reset pins of the flops without a reset
set tie_net ""
set tie_pins 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match $tie_high_cell [[[$driver getInst] getMaster] getName]]} continue
  set count [llength [lsearch -all [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] RESET_B]]
  if {$count > $tie_pins} {
    set tie_net $net
    set tie_pins $count
  }
}
if {$tie_net eq ""} { error "detail_place: no tie drives flop reset pins" }
puts "detail_place: tie [$tie_net getName] holds $tie_pins reset pins"

build_spine $reset_net
build_spine $tie_net

# Build rst_n from its pin to the lanes and the synchroniser as a spine too
# The lanes' budget leaves the top about 2.2 ns from the pin to each lane's rst_n pin, which a chain
# of small buffers along the strip missed by 0.8 ns at lane 0. The pin's own net and the first spine
# buffer are left free, so that the tree stage can put the port buffer between them.
build_spine [[$block findBTerm rst_n] getNet] 0

# Fix the revision field's tie pairs, then insert the spare modules outside the chains
set pairs [place_tie_pairs $revision_ties $spare_halo]
if {$pairs != 8} { error "detail_place: expected 8 revision tie pairs, found $pairs" }

# The gap between the strip and the lanes is kept free from the clock tree stage on. Every other row
# is covered, since repair and the tree put cells in parts of the strip and the port rows that
# placement left empty.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / 1e3}] [expr {[$core yMin] / 1e3}] [expr {[$core xMax] / 1e3}] \
  [expr {[$core yMax] / 1e3}]]
set gap [list [expr {$core_margin_x + $strip_width}] [lindex $core_box 1] \
  [expr {[[[$block findInst [lindex $lanes 0]] getBBox] xMin] / 1e3}] [lindex $core_box 3]]
insert_spares $spare_layout $spare_pitch_x $spare_pitch_y $spare_search $spare_reach $spare_spacing $spare_margin \
  $spare_halo [[$block findBTerm clk] getNet] $reports/spares.tsv [list $gap] [list $core_box]
global_connect

# Buffer long and heavily loaded nets
# The scan enable reaches every strip flop, so it gets its tree here, and the reset its trunk and bands.
estimate_parasitics -placement
repair_design
adopt_repair_cells

# Legalise the strip
detailed_placement -max_displacement $max_displacement

# Size and buffer the failing paths, then legalise again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
adopt_repair_cells
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

report_stage_timing placed
save_stage detail_place
