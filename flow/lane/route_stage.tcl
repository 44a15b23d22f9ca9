# Lane procedures after placement

source [file dirname [info script]]/stage.tcl

# Open a checkpoint with the slow and fast views
# Once the tree is built, the constraints take the port budgets from the mean clock arrival.
proc open_corners {name {tree_built 1}} {
  puts "stage: open $name at the corners $::repair_corners"
  read_physical
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach lib [concat [list $::cell_libs($corner)] $::macro_libs($corner)] { read_liberty -corner $corner $lib }
  }
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints $::env(LANE_SDC)
  if {$tree_built} { set_propagated_clock [all_clocks] }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers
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

# Clock arrival at every flop and SRAM clock pin, as {corner {pin seconds}}
# The late arrival of the rising edge is taken, derates included.
proc clock_arrivals {clock} {
  set found {}
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    foreach corner $::repair_corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict set found $corner [get_full_name $pin] $late
      }
    }
  }
  return $found
}

# Report how far the registers on port paths are clocked from the mean arrival
# Port budgets count from the mean arrival, so these registers must stay near it.
proc report_port_registers {name arrivals file} {
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en test_mode rst_n}} continue
    set port
  }]
  set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set clock_pins {}
  foreach cell $registers {
    if {[get_full_name $cell] eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] { dict set clock_pins [get_full_name $pin] 1 }
  }
  set out [open $file a]
  dict for {corner pins} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set worst {0.0 none}
    set count 0
    foreach pin [dict keys $clock_pins] {
      if {![dict exists $pins $pin]} continue
      incr count
      set gap [expr {[dict get $pins $pin] - $mean}]
      if {abs($gap) > abs([lindex $worst 0])} { set worst [list $gap $pin] }
    }
    set line [format "%s: %d clock pins of port registers, farthest %+.3f ns from the mean arrival (%s)" $corner $count {*}$worst]
    puts "stage: clock of $name, $line"
    puts $out $line
  }
  close $out
}

# Report insertion delay and skew of the tree at each corner
proc report_clock_tree {name clock} {
  set file $::reports/${name}_clock.rpt
  set arrivals [clock_arrivals $clock]
  set out [open $file w]
  dict for {corner pins} $arrivals {
    set times [lsort -real [dict values $pins]]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set low [lindex $times 0]
    set high [lindex $times end]
    set line [format "%s: %d clock pins, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
      $corner $count $low $mean $high [expr {$high - $low}]]
    puts "stage: clock of $name, $line"
    puts $out $line
    set far [lsort -real -decreasing -stride 2 -index 1 $pins]
    puts $out "  latest: [lrange $far 0 5]"
    puts $out "  earliest: [lrange [lreverse $far] 0 5]"
    dict for {pin time} $pins {
      if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} { puts $out [format "  SRAM %s %.3f" $pin $time] }
    }
  }
  close $out
  report_port_registers $name $arrivals $file
  foreach corner $::repair_corners {
    with_output_to_variable text { report_clock_skew -setup -scenes $corner -digits 3 }
    puts "stage: skew at $corner\n$text"
    set out [open $file a]
    puts $out "skew at $corner\n$text"
    close $out
  }
  report_clock_latency -digits 3 >> $file
  puts "stage: report in $file"
}

# Find where the load on a net nearest to a point stands, as {x y} in database units
proc nearest_gate {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $gate_x $gate_y] }
  }
  lrange $nearest 1 2
}

# Count the wiring faults, apart from rings inside the cells or block pins that a net connects
# A pin drawn in several pieces (the antenna diode's, or an output such as and2_1's X) lets a route
# that enters two of them close a ring of the net's own metal, which is no open or short.
proc wiring_faults {stage} {
  set text [wiring_report]
  set pin_rings 0
  set faults 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+) (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)} $line -> kind net layer x y]} continue
    if {$kind eq "Loop" && [inside_own_cell $net $x $y]} { incr pin_rings } else { puts "$stage: $line"; incr faults }
  }
  puts "$stage: $faults wiring faults, $pin_rings rings inside the net's own cell or block pins"
  return $faults
}

proc inside_own_cell {net_name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  # A ring closed through the metal of the net's own block pin is the same kind
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  }
  foreach box $boxes {
    if {$x * $units >= [$box xMin] && $x * $units <= [$box xMax] && $y * $units >= [$box yMin] && $y * $units <= [$box yMax]} { return 1 }
  }
  return 0
}

# Let the corridor's regions keep the cells that a stage put in them
# The legalizer admits only members to a region, so new buffers there would be thrown out over the macros.
proc adopt_region_cells {stage} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
    puts "$stage: $adopted new cells in the region [$region getName] join it"
  }
}

# Legalize new cells and check the placement
proc legalize {stage} {
  adopt_region_cells $stage
  detailed_placement -max_displacement $::max_displacement
  check_placement -verbose
}
