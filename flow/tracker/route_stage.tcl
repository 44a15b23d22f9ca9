# Tracker procedures after placement

source [file dirname [info script]]/stage.tcl

# Open a checkpoint with the slow and fast views
# Once the tree is built, the constraints take the port budgets from the mean clock arrival.
proc open_corners {name {tree_built 1}} {
  puts "stage: open $name at the corners $::repair_corners"
  read_physical
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    read_liberty -corner $corner $::cell_libs($corner)
    read_liberty -corner $corner $::lane_libs($corner)
  }
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(TRACKER_SDC)
  if {$tree_built} { set_propagated_clock [all_clocks] }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
  keep_tone_wires
}

# Keep the tone wires as the floorplan laid them
# They run straight between a lane's tone pins and the ports or the next lane, with no row within reach,
# so a repair buffer on one of them would land in the strip, some 1,900 um west.
proc keep_tone_wires {} {
  set nets {}
  foreach pin [get_pins -quiet [lmap lane $::lanes { string cat $lane {/tone_*} }]] {
    lappend nets [get_nets -of_objects $pin]
  }
  set_dont_touch [get_nets $nets]
  puts "stage: [llength [lsort -unique [lmap net $nets { get_full_name $net }]]] tone nets kept as they are"
}

# Worst setup and hold slack and TNS at each corner, returned as a dict
proc corner_slacks {} {
  set found {}
  foreach corner $::repair_corners {
    foreach {check side} {setup max hold min} {
      dict set found $corner $check [format %.3f [worst_slack -$side -corner $corner]]
      dict set found $corner ${check}_tns [format %.3f [total_negative_slack -$side -corner $corner]]
    }
  }
  return $found
}

# Repair setup only where a corner misses the margin
# Asked to repair a design that meets it, the repair still resized and rebuffered every path of the
# strip (1,596 buffers out and 1,319 in at +0.016 ns), which added 9% of wire and hundreds of hold misses.
proc repair_setup {margin} {
  set worst [tcl::mathfunc::min {*}[lmap {corner figures} [corner_slacks] {dict get $figures setup}]]
  if {$worst >= $margin} {
    puts [format "stage: setup slack %+.3f ns meets the margin of %.3f ns at every corner, no setup repair" $worst $margin]
    return
  }
  repair_timing -setup -setup_margin $margin
}

# Report setup and hold at each corner, with the worst paths to a file
proc report_corners {name} {
  set file $::reports/${name}_timing.rpt
  set out [open $file w]
  dict for {corner figures} [corner_slacks] {
    set line [format "%s: setup %s ns (TNS %s), hold %s ns (TNS %s)" $corner \
      [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold] [dict get $figures hold_tns]]
    puts "stage: timing of $name, $line"
    puts $out $line
  }
  close $out
  foreach corner $::repair_corners {
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "stage: report in $file"
}

# Early and late arrival of the rising clock edge at a pin of one corner, as {early late}
proc clock_edge_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "([get_name [lindex [get_clocks clk] 0]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return {} }
  list $early $late
}

# Clock pins of the strip's flops, without clock gates and lanes
proc strip_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend pins $pin
  }
  return $pins
}

# Lane's own insertion from its clock pin to its registers, read from the view's clock tree path table
# The table is indexed by the slew at the lane's clock pin.
proc lane_insertion {corner slew} {
  set file [open $::lane_libs($corner)]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $pin]
  if {$pin < 0 || $arc < 0} { error "stage: no clock tree path on the clock pin of $::lane_libs($corner)" }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set values [split $values ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  set index [split $index ,]
  if {$slew <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set low [lindex $index $i-1]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 6 $pin]
  if {[regexp {\^ ([-\d.]+):([-\d.]+)} $text -> early late]} { return $late }
  return 0.0
}

proc statistics {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $values 0] $mean [lindex $values end]
}

# Report the clock arrival at the strip's registers and the lane pins, and how the two levels balance
# The lane registers are taken at the lane pin's arrival plus the lane's own insertion, and the latest
# of them that much later again. Returns {corner {strip mean, lane registers' mean, latest flat insertion}}
# in ns, the means midway between early and late.
proc report_clock_tree {name} {
  set file $::reports/${name}_clock.rpt
  set out [open $file w]
  set strip [strip_clock_pins]
  set lane_pins [get_pins [lmap lane $::lanes { string cat $lane /clk }]]
  set balance {}
  foreach corner $::repair_corners {
    set late {}
    set middle {}
    foreach pin $strip {
      set times [clock_edge_arrival $pin $corner]
      if {![llength $times]} continue
      lappend late [lindex $times 1]
      lappend middle [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    lassign [statistics $late] low mean high
    set line [format "%s: %d strip clock pins, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $corner [llength $late] $low $mean $high [expr {$high - $low}]]
    puts "stage: clock of $name, $line"
    puts $out $line
    set strip_mean [lindex [statistics $middle] 1]

    set lane_late {}
    set lane_middle {}
    set flat 0.0
    foreach pin $lane_pins {
      lassign [clock_edge_arrival $pin $corner] early arrival
      set slew [pin_slew $pin $corner]
      set inside [lane_insertion $corner $slew]
      lappend lane_late $arrival
      lappend lane_middle [expr {($early + $arrival) / 2 + $inside}]
      set flat [expr {max($flat, $arrival + $inside + $::lane_late_allowance)}]
      set line [format "%s: %s insertion %.3f ns at a slew of %.3f ns, lane's own insertion %.3f ns" \
        $corner [get_full_name $pin] $arrival $slew $inside]
      puts "stage: clock of $name, $line"
      puts $out $line
    }
    lassign [statistics $lane_late] low mean high
    set lane_mean [lindex [statistics $lane_middle] 1]
    set line [format "%s: lane clock pins, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $corner $low $mean $high [expr {$high - $low}]]
    puts "stage: clock of $name, $line"
    puts $out $line
    set line [format "%s: strip registers' mean arrival %.3f ns, lane registers' %.3f ns, gap %+.3f ns, latest flat insertion %.3f ns" \
      $corner $strip_mean $lane_mean [expr {$strip_mean - $lane_mean}] $flat]
    puts "stage: clock of $name, $line"
    puts $out $line
    dict set balance $corner [list $strip_mean $lane_mean $flat]
  }
  close $out
  report_clock_latency -digits 3 >> $file
  puts "stage: report in $file"
  return $balance
}

# Let each fence keep the cells that a stage put inside it
# The legalizer admits only members to a fence, and would throw these out of the strip.
proc adopt_fence_cells {stage} {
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
    if {$adopted} { puts "$stage: $adopted new cells join [$region getName]" }
  }
}

# Legalize new cells and check the placement
proc legalize {stage} {
  adopt_fence_cells $stage
  detailed_placement -max_displacement $::max_displacement
  check_placement -verbose
}

# Count the wiring faults, apart from rings inside the cells on the same net
# Pins of diodes and some gates are drawn in pieces, and a route that enters two of them closes a ring
# of the net's own metal, which is no open or short.
proc wiring_faults {stage} {
  set text [wiring_report]
  set pin_rings 0
  set faults 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+) (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)} $line -> kind net layer x y]} continue
    if {$kind eq "Loop" && [inside_pin_cell $net $x $y]} { incr pin_rings } else { puts "$stage: $line"; incr faults }
  }
  puts "$stage: $faults wiring faults, $pin_rings rings inside the cells of their own net"
  return $faults
}

proc inside_pin_cell {net_name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x * $units >= [$box xMin] && $x * $units <= [$box xMax] && $y * $units >= [$box yMin] && $y * $units <= [$box yMax]} { return 1 }
  }
  return 0
}
