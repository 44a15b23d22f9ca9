# Spare cell modules

# Free stretches of a pair of rows, as x intervals in database units
# Both rows must be free over the whole footprint, so the pair's stretches are the intersection of
# the two rows' segments less every blocked box that reaches into the pair.
proc spare_pair_intervals {lower upper y0 y1 blocked} {
  set intervals {}
  foreach first $lower {
    foreach second $upper {
      set x0 [expr {max([lindex $first 0], [lindex $second 0])}]
      set x1 [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$x1 > $x0} { lappend intervals [list $x0 $x1] }
    }
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} continue
    set cut {}
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} { lappend cut $interval; continue }
      if {$bx0 > $x0} { lappend cut [list $x0 $bx0] }
      if {$bx1 < $x1} { lappend cut [list $bx1 $x1] }
    }
    set intervals $cut
  }
  return $intervals
}

# Place a footprint of width and rows near a point, on free rows, and return {x row_index distance}
proc spare_find_spot {rows row_y height blocked target_x target_y width row_count site search} {
  set best {}
  for {set index 0} {$index + $row_count <= [llength $row_y]} {incr index} {
    set y0 [lindex $row_y $index]
    set y1 [expr {$y0 + $row_count * $height}]
    set dy [expr {abs(($y0 + $y1) / 2 - $target_y)}]
    if {$dy > $search} continue
    if {[lindex $row_y [expr {$index + $row_count - 1}]] != $y1 - $height} continue
    set intervals [lindex $rows $index]
    for {set row 1} {$row < $row_count} {incr row} {
      set intervals [spare_pair_intervals $intervals [lindex $rows [expr {$index + $row}]] $y0 $y1 {}]
    }
    set intervals [spare_pair_intervals $intervals [list {-1000000000 1000000000}] $y0 $y1 $blocked]
    foreach interval $intervals {
      lassign $interval x0 x1
      set first [expr {int(ceil(double($x0) / $site)) * $site}]
      set last [expr {int(floor(double($x1 - $width) / $site)) * $site}]
      if {$last < $first} continue
      set x [expr {int(round(double($target_x - $width / 2) / $site)) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$distance > $search} continue
      if {![llength $best] || $distance < [lindex $best 2]} { set best [list $x $index $distance] }
    }
  }
  return $best
}

# Rows of the core by height, each with its free segments, and the boxes that no spare may overlap
proc spare_floor {halo} {
  set block [ord::get_db_block]
  array set segments {}
  array set orient {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
    set orient([$box yMin]) [$row getOrient]
  }
  set row_y [lsort -integer [array names segments]]
  set rows [lmap y $row_y { set segments($y) }]
  set orients [lmap y $row_y { set orient($y) }]
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Wall in every region's edges, so that a module stands wholly inside a fence or wholly outside
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      lappend blocked [list $x0 $y0 $x0 $y1] [list $x1 $y0 $x1 $y1] [list $x0 $y0 $x1 $y0] [list $x0 $y1 $x1 $y1]
    }
  }
  return [list $rows $row_y $orients $blocked]
}

# Count the standard cells and the ports in square bins, to find the grid points that no cell needs
# A port counts as a cell, because its buffer comes with the clock tree stage, after the spares.
proc spare_cell_bins {bin} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend points [$inst getLocation]
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  array set count {}
  foreach point $points {
    lassign $point x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {[info exists count($key)]} { incr count($key) } else { set count($key) 1 }
  }
  return [array get count]
}

proc spare_cells_near {bins_list bin x y reach} {
  array set bins $bins_list
  set span [expr {int(ceil(double($reach) / $bin))}]
  set column [expr {$x / $bin}]
  set line [expr {$y / $bin}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$line - $span}]} {$j <= $line + $span} {incr j} {
      if {![info exists bins($i,$j)]} continue
      # Take the bin's nearest corner as the distance to its cells
      set dx [expr {max(0, max($i * $bin - $x, $x - ($i + 1) * $bin))}]
      set dy [expr {max(0, max($j * $bin - $y, $y - ($j + 1) * $bin))}]
      if {$dx + $dy <= $reach} { return 1 }
    }
  }
  return 0
}

# Create one module's cells, row by row from the west end of each row's footprint
proc spare_create {name layout row_widths width spot_x index row_y orients clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set records {}
  for {set row 0} {$row < [llength $layout]} {incr row} {
    set cell_y [lindex $row_y [expr {$index + $row}]]
    set orient [lindex $orients [expr {$index + $row}]]
    set cell_x [expr {$spot_x + ($width - [lindex $row_widths $row]) / 2 / $site_width * $site_width}]
    foreach cell [lindex $layout $row] {
      lassign $cell kind master_name connections
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      foreach {pin source} $connections {
        if {$source eq "clock"} {
          [$inst findITerm $pin] connect $clock_net
          continue
        }
        # Name the tie nets apart from the tie cells, since a netlist reader may take one name for both
        set net [$block findNet ${name}_${source}_net]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block ${name}_${source}_net] }
        [$inst findITerm $pin] connect $net
      }
      if {![string match *sdfr* $master_name]} { $inst setDoNotTouch 1 }
      set region [spare_region_at $cell_x $cell_y]
      if {$region ne ""} { [lindex [$region getGroups] 0] addInst $inst }
      lappend records [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $master_name \
        [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] $orient]
      incr cell_x [$master getWidth]
    }
  }
  return $records
}

# Insert the spare modules on a staggered grid over the core
# Rows of modules stand pitch_y apart and modules pitch_x apart in a row, every other row shifted
# by half a pitch, and the grid starts on the core's west and south edges. With pitch_x twice
# pitch_y, no point of the core is farther than pitch_y from a grid point (Manhattan). A grid point
# over a macro or a blockage moves to the nearest free rows within the search distance, or is left
# out, and so is one that has no standard cell within reach or that lands beside a module already
# placed. Moved points leave holes at the macros' edges, so every free row is then sampled, and a
# module is added at the nearest free place to each sample that no module reaches with margin.
# Boxes in kept_free (um) take no module, since later stages keep them free of cells, and boxes in
# covered (um) are covered whether they hold cells yet or not, since later stages put cells there.
# Where the settings name counter registers, a grid point or a hole near them takes the counter
# module instead, which holds more multiplexers.
proc insert_spares {layout pitch_x pitch_y search reach spacing margin halo clock_net report {kept_free {}} {covered {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [spare_floor [expr {round($halo * $dbu)}]] rows row_y orients blocked
  foreach box $kept_free { lappend blocked [lmap value $box { expr {round($value * $dbu)} }] }
  set covered [lmap box $covered { lmap value $box { expr {round($value * $dbu)} } }]
  set bin [expr {round(25 * $dbu)}]
  set bins [spare_cell_bins $bin]

  # Measure the modules
  set modules(base) [spare_measure $layout]
  set kinds [dict get $modules(base) kinds]
  set counter_points [spare_counter_points]
  if {[llength $counter_points]} {
    set modules(counter) [spare_measure $::spare_counter_layout]
    set counter_reach [expr {round($::spare_counter_distance * $dbu)}]
    puts [format "spares: %d counter registers, and modules within %.1f um of them hold %d multiplexers" \
      [llength $counter_points] $::spare_counter_distance [dict get $modules(counter) muxes]]
  }
  array set built {base 0 counter 0}

  # Walk the grid
  set core [$block getCoreArea]
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set search [expr {round($search * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set spacing [expr {round($spacing * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  set placed {}
  set records {}
  set left_empty 0
  set left_blocked 0
  set left_close 0
  set line 0
  for {set y [$core yMin]} {$y < [$core yMax] + $step_y / 2} {incr y $step_y} {
    set target_y [expr {min(max($y, [$core yMin] + $row_height), [$core yMax] - $row_height)}]
    set column 0
    set start [expr {[$core xMin] + ($line % 2) * $step_x / 2}]
    for {set x $start} {$x < [$core xMax] + $step_x / 2} {incr x $step_x} {
      # Take the counter module near the counter registers
      set module base
      if {[llength $counter_points] && [spare_near $counter_points $x $target_y $counter_reach]} { set module counter }
      dict with modules($module) {}
      set target_x [expr {min(max($x, [$core xMin] + $width / 2), [$core xMax] - $width / 2)}]
      set name [format "spare_r%02dc%02d" $line $column]
      incr column
      set spot [spare_find_spot $rows $row_y $row_height $blocked $target_x $target_y $width $row_count $site_width $search]
      if {![llength $spot]} { incr left_blocked; continue }
      lassign $spot spot_x index
      set centre_x [expr {$spot_x + $width / 2}]
      set centre_y [expr {[lindex $row_y $index] + $row_count * $row_height / 2}]
      if {![spare_inside $covered $centre_x $centre_y] && ![spare_cells_near $bins $bin $centre_x $centre_y $reach]} {
        incr left_empty
        continue
      }
      set close 0
      foreach other $placed {
        if {abs([lindex $other 0] - $centre_x) + abs([lindex $other 1] - $centre_y) < $spacing} { set close 1; break }
      }
      if {$close} { incr left_close; continue }
      lappend placed [list $centre_x $centre_y [spare_cell_centres $centres $spot_x [lindex $row_y $index]]]
      lappend blocked [list $spot_x [lindex $row_y $index] [expr {$spot_x + $width}] \
        [expr {[lindex $row_y $index] + $row_count * $row_height}]]
      lappend records {*}[spare_create $name $layout $row_widths $width $spot_x $index $row_y $orients $clock_net]
      incr built($module)
    }
    incr line
  }
  set grid_modules [llength $placed]

  # Fill the holes that the grid leaves on free rows
  set sample [expr {round(10 * $dbu)}]
  set limit [expr {$reach - $margin}]
  set added 0
  set unplaced 0
  array set row_added {}
  array set near {}
  foreach point $placed {
    lappend near([expr {[lindex $point 0] / $limit}],[expr {[lindex $point 1] / $limit}]) $point
  }
  for {set index 0} {$index < [llength $row_y]} {incr index} {
    set y [expr {[lindex $row_y $index] + $row_height / 2}]
    set free [spare_pair_intervals [lindex $rows $index] [list {-1000000000 1000000000}] \
      [lindex $row_y $index] [expr {[lindex $row_y $index] + $row_height}] [lrange $blocked 0 end-$grid_modules]]
    foreach interval $free {
      lassign $interval x0 x1
      for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
        if {[spare_reach_from near $limit $kinds $x $y] <= $limit} continue
        if {![spare_inside $covered $x $y] && ![spare_cells_near $bins $bin $x $y $reach]} continue

        # Take the counter module near the counter registers
        set module base
        if {[llength $counter_points] && [spare_near $counter_points $x $y $counter_reach]} { set module counter }
        dict with modules($module) {}
        set spot [spare_find_spot $rows $row_y $row_height $blocked $x $y $width $row_count $site_width \
          [expr {$limit - $width}]]
        if {![llength $spot]} {
          if {[incr unplaced] <= 10} {
            puts [format "spares: no free place for a module near %.1f %.1f" [expr {double($x) / $dbu}] \
              [expr {double($y) / $dbu}]]
          }
          continue
        }
        lassign $spot spot_x spot_index
        set line [expr {int(round(double($y - [$core yMin]) / $step_y))}]
        if {![info exists row_added($line)]} { set row_added($line) 0 }
        set name [format "spare_r%02dc%02d" $line [expr {50 + $row_added($line)}]]
        incr row_added($line)
        set spot_y [lindex $row_y $spot_index]
        set point [list [expr {$spot_x + $width / 2}] [expr {$spot_y + $row_count * $row_height / 2}] \
          [spare_cell_centres $centres $spot_x $spot_y]]
        lappend placed $point
        lappend near([expr {[lindex $point 0] / $limit}],[expr {[lindex $point 1] / $limit}]) $point
        lappend blocked [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $row_count * $row_height}]]
        lappend records {*}[spare_create $name $layout $row_widths $width $spot_x $spot_index $row_y $orients $clock_net]
        incr built($module)
        incr added
      }
    }
  }

  # Keep the tie nets from repair
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }

  # Write the record of the spares as inserted
  set file [open $report w]
  puts $file "instance\tmaster\tx_um\ty_um\torientation"
  foreach record $records { puts $file $record }
  close $file
  puts [format "spares: %d grid points on a %.1f x %.1f um grid took a module, %d were over macros or\
    blockages, %d had no cell within reach and %d fell beside a module" $grid_modules $pitch_x $pitch_y \
    $left_blocked $left_empty $left_close]
  puts [format "spares: %d modules filled holes where no module reached within %.1f um" $added \
    [expr {double($limit) / $dbu}]]
  set total_area [expr {$built(base) * [dict get $modules(base) area]}]
  set counts [format "%d modules of %.2f um2" $built(base) [dict get $modules(base) area]]
  if {[info exists modules(counter)]} {
    set total_area [expr {$total_area + $built(counter) * [dict get $modules(counter) area]}]
    append counts [format " and %d counter modules of %.2f um2" $built(counter) [dict get $modules(counter) area]]
  }
  puts [format "spares: %s, %.0f um2 in all, and %d samples with no free place near" $counts $total_area $unplaced]
  return [llength $placed]
}

# Size, area and cell centres of a module, each centre by kind from the module's lower left corner
proc spare_measure {layout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_widths {}
  foreach row $layout {
    set row_width 0
    foreach cell $row { incr row_width [[$db findMaster [lindex $cell 1]] getWidth] }
    lappend row_widths $row_width
  }
  set width [tcl::mathfunc::max {*}$row_widths]
  set row_count [llength $layout]
  set area 0.0
  set centres {}
  set muxes 0
  for {set row 0} {$row < $row_count} {incr row} {
    set cell_x [expr {($width - [lindex $row_widths $row]) / 2 / $site_width * $site_width}]
    foreach cell [lindex $layout $row] {
      set master [$db findMaster [lindex $cell 1]]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      set kind [spare_reach_kind [lindex $cell 1]]
      if {$kind eq "mux2"} { incr muxes }
      lappend centres $kind [expr {$cell_x + [$master getWidth] / 2}] [expr {$row * $row_height + $row_height / 2}]
      incr cell_x [$master getWidth]
    }
  }
  set kinds [lsort -unique [lmap {kind x y} $centres { set kind }]]
  return [dict create layout $layout row_widths $row_widths width $width row_count $row_count area $area \
    centres $centres kinds $kinds muxes $muxes]
}

# Kind of a spare master as the hole search judges it
# With spare_ties_apart set, each tie polarity is a kind of its own, as in the check's reach after a fix.
proc spare_reach_kind {master} {
  set kind [spare_kind $master]
  if {$kind eq "tie" && [info exists ::spare_ties_apart] && $::spare_ties_apart} {
    return [string range $master [string last _ $master]+1 end]
  }
  return $kind
}

# Centres of the registers that the counter modules serve, from the placement as it stands
proc spare_counter_points {} {
  if {![info exists ::spare_counter_registers]} { return {} }
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::spare_counter_registers [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} { error "spares: no register matches $::spare_counter_registers" }
  return $points
}

proc spare_near {points x y distance} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $distance} { return 1 }
  }
  return 0
}

# Centres of a module's cells by kind, for a module at a lower left corner
proc spare_cell_centres {centres x y} {
  set placed {}
  foreach {kind dx dy} $centres { lappend placed $kind [expr {$x + $dx}] [expr {$y + $dy}] }
  return $placed
}

# Reach from a point: the farthest kind of the best module in the bins around it
proc spare_reach_from {bins_name size kinds x y} {
  upvar $bins_name bins
  set best 1000000000
  set column [expr {$x / $size}]
  set line [expr {$y / $size}]
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$line - 1}]} {$j <= $line + 1} {incr j} {
      if {![info exists bins($i,$j)]} continue
      foreach module $bins($i,$j) {
        array unset nearest
        foreach {kind cx cy} [lindex $module 2] {
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {![info exists nearest($kind)] || $distance < $nearest($kind)} { set nearest($kind) $distance }
        }
        set farthest 0
        foreach kind $kinds { if {$nearest($kind) > $farthest} { set farthest $nearest($kind) } }
        if {$farthest < $best} { set best $farthest }
      }
    }
  }
  return $best
}

# Function of a spare master, as the reach counts it
proc spare_kind {master} {
  foreach {pattern kind} {*_inv_* inv *_nand2_* nand2 *_nor2_* nor2 *_xor2_* xor2 *_xnor2_* xor2 *_mux2_* mux2
                          *_buf_* buf *_sdfr* flop *_tie* tie} {
    if {[string match $pattern $master]} { return $kind }
  }
  error "spares: $master is of no spare kind"
}

proc spare_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Region whose box holds a point, if any
proc spare_region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $region }
    }
  }
  return ""
}

# Keep every spare flop from repair once the tree is built
# The tree builder stops on a flop that is kept, so the flops join the others after it.
proc keep_spare_flops {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spares: $kept spare flops kept from repair"
}

# Place each pair of revision ties side by side and fix them
# The tie that drives the bit stays near its load, and the other value stands beside it, so that
# a metal change alone moves the bit to the other tie.
proc place_tie_pairs {pattern halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [spare_floor [expr {round($halo * $dbu)}]] rows row_y orients blocked
  set pairs 0
  foreach high [$block getInsts] {
    set name [$high getName]
    if {![string match $pattern $name] || ![string match *u_high $name]} continue
    set low [$block findInst [string range $name 0 end-4]low]
    if {$low eq "NULL"} { error "spares: $name has no partner tie" }
    set used $high
    set other $low
    set net [[$high getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      set used $low
      set other $high
    }
    set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth]}]
    lassign [$used getLocation] x y
    set spot [spare_find_spot $rows $row_y $row_height $blocked [expr {$x + $width / 2}] $y $width 1 $site_width \
      [expr {round(200 * $dbu)}]]
    if {![llength $spot]} { error "spares: no free row near $name" }
    lassign $spot spot_x index
    set spot_y [lindex $row_y $index]
    foreach inst [list $used $other] {
      $inst setOrient [lindex $orients $index]
      $inst setLocation $spot_x $spot_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set region [spare_region_at $spot_x $spot_y]
      if {$region ne "" && [$inst getGroup] eq "NULL"} { [lindex [$region getGroups] 0] addInst $inst }
      incr spot_x [[$inst getMaster] getWidth]
    }
    lappend blocked [list [expr {$spot_x - $width}] $spot_y $spot_x [expr {$spot_y + $row_height}]]
    puts "spares: revision tie [$used getName] drives its bit, [$other getName] stands beside it"
    incr pairs
  }
  return $pairs
}
