# Power estimate procedures

# Read the constraints without their port delays
# Power needs only the clock and the ports' drivers and loads, and a delay taken against a pin of
# the tree would break the timer once the clock is dropped (read_activity).
proc read_port_constraints {sdc} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::kept_$command
    proc ::$command {args} {}
  }
  read_sdc $sdc
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::kept_$command ::$command
  }
}

# Read a block's Liberty with its clocked arcs made combinational
# The timer carries no activity past a clocked output of a block, which would leave the nets that a
# memory or a lane drives with none. The sign-off reads such a copy too.
proc read_block_liberty {lib folder} {
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

# Name the registers, clock gates among them
proc register_names {} {
  set names [dict create]
  foreach cell [all_registers -cells] { dict set names [get_full_name $cell] 1 }
  return $names
}

# Count the pins whose activity the workload file gave
proc annotated_pins {registers} {
  set counts [dict create read_registers 0 register_outputs 0 read_blocks 0 block_pins 0 read_all 0 all_pins 0]
  foreach inst [get_cells *] {
    set kind [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "blocks"
                    : [dict exists $registers [get_full_name $inst]] && ![get_property $inst is_clock_gate] ? "registers" : ""}]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      set from_file [expr {[lindex [get_property $pin activity] 2] eq "saif"}]
      dict incr counts all_pins
      if {$from_file} { dict incr counts read_all }
      if {$kind eq "registers" && [get_property $pin direction] eq "output"} {
        dict incr counts register_outputs
        if {$from_file} { dict incr counts read_registers }
      } elseif {$kind eq "blocks"} {
        dict incr counts block_pins
        if {$from_file} { dict incr counts read_blocks }
      }
    }
  }
  return $counts
}

# Read the workload's activity, and drop the clocks once the tree is built
# With a clock defined, the timer gives every pin of its network the clock's full rate, gated
# branches included, and takes a block's output behind a combinational arc for a clock pin. Without
# one, each pin takes the file's activity or the one propagated from it, as in the sign-off's power
# session. Before the tree the clock stays ideal, since its unbuffered net would give the registers
# the slew of one wire to every sink. The period and the clock network's outputs are returned, found
# with the blocks' arcs off, so that the clock stops at a block as it does in silicon.
proc read_activity {saif scope tree_built} {
  set period [get_property [lindex [all_clocks] 0] period]
  set blocks [get_cells -quiet -filter "is_memory == 1 || is_macro == 1" *]
  if {[llength $blocks]} { set_disable_timing $blocks }
  set clock_pins [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { dict set clock_pins [get_full_name $pin] 1 }
  }
  if {[llength $blocks]} { unset_disable_timing $blocks }
  read_saif -scope $scope $saif
  if {$tree_built} { delete_clock [all_clocks] }

  # Hold the outputs of tie cells at their value
  # The timer seeds every pin without a driver of its own at the default input activity.
  set ties {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[lindex [get_property $pin activity] 2] ne "input"} continue
    if {[catch {sta::pin_sim_logic_value $pin} value] || $value ni {0 1}} { set value 0 }
    lappend ties $pin $value
  }
  foreach {pin value} $ties { set_power_activity -pins $pin -density 0 -duty $value }
  return [list $period $clock_pins]
}

# Bound the propagated activity of each output outside the clock network
# The timer sums the activities of a gate's inputs, which in the multipliers gives tens of
# transitions a cycle. The workload's nets change at most once a cycle in a run without delays,
# and a net of duty d that takes a random value every cycle changes 2d(1-d) times a cycle, so no
# propagated output is taken above that. Every bound is read before any is set, because setting
# one has the timer propagate again at the next read.
proc bound_activity {period clock_pins} {
  set bounded {}
  set outputs 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "propagated" || [dict exists $clock_pins [get_full_name $pin]]} continue
    incr outputs
    set limit [expr {2.0 * $duty * (1.0 - $duty) / $period}]
    if {![catch {expr {$density > $limit * 1e9}} over] && $over} { lappend bounded $pin $limit $duty }
  }
  foreach {pin limit duty} $bounded { set_power_activity -pins $pin -density $limit -duty $duty }
  return [list [expr {[llength $bounded] / 3}] $outputs]
}

# Sum the power of each instance into the sign-off's groups, in watts, and list the highest
# A macro, then any cell that drives a clock, then a register counts in that order.
proc group_power {registers clock_pins} {
  set groups [dict create clock {0 0 0} sequential {0 0 0} combinational {0 0 0} macro {0 0 0}]
  set cells {}
  foreach inst [get_cells *] {
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set group macro
    } elseif {[lsearch -exact [lmap pin [get_pins -of_objects $inst -filter "direction == output"] {
                 dict exists $clock_pins [get_full_name $pin] }] 1] >= 0} {
      set group clock
    } elseif {[dict exists $registers [get_full_name $inst]]} {
      set group sequential
    } else {
      set group combinational
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    dict set groups $group [lmap sum [dict get $groups $group] part [list $internal $switching $leakage] { expr {$sum + $part} }]
    lappend cells [list [expr {$internal + $switching + $leakage}] [get_full_name $inst] [get_property $inst ref_name] $group]
  }
  return [list $groups [lrange [lsort -real -decreasing -index 0 $cells] 0 19]]
}

proc milliwatts {watts} { format %.3f [expr {$watts * 1e3}] }

proc share {part whole} { expr {$whole ? [format %.1f%% [expr {100.0 * $part / $whole}]] : "-"} }

# Write the estimate of one stage, with the cells of highest power below it
proc report_estimate {level stage tree_built parasitics saif scope report {blocks_mw {}}} {
  set registers [register_names]
  lassign [read_activity $saif $scope $tree_built] period clock_pins
  set annotated [annotated_pins $registers]
  lassign [bound_activity $period $clock_pins] bounded outputs
  lassign [group_power $registers $clock_pins] groups highest
  set total 0.0
  dict for {group parts} $groups { set total [expr {$total + [tcl::mathop::+ {*}$parts]}] }

  set out [open $report w]
  puts $out "Power estimate of the $level at $stage"
  puts $out "corner typical 1.20 V 25 C, parasitics: $parasitics, clock: [expr {$tree_built ? "its tree" : "ideal"}]"
  puts $out "activity: $saif, scope $scope"
  puts $out ""
  puts $out [format "%-15s %9s %9s %9s %9s %7s" group internal switching leakage "total mW" share]
  foreach group {clock sequential combinational macro} {
    lassign [dict get $groups $group] internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    puts $out [format "%-15s %9s %9s %9s %9s %7s" $group [milliwatts $internal] [milliwatts $switching] \
      [milliwatts $leakage] [milliwatts $sum] [share $sum $total]]
  }
  puts $out [format "%-15s %39s" total [milliwatts $total]]
  if {[llength $blocks_mw]} {
    lassign $blocks_mw count each
    puts $out [format "%-15s %39s" "with blocks" [milliwatts [expr {$total + $count * $each * 1e-3}]]]
    puts $out "blocks: $count of $each mW each, from their own estimate"
  }
  puts $out ""
  dict with annotated {
    puts $out "register outputs from the file: $read_registers of $register_outputs ([share $read_registers $register_outputs])"
    puts $out "memory and block pins from the file: $read_blocks of $block_pins ([share $read_blocks $block_pins])"
    puts $out "pins from the file: $read_all of $all_pins ([share $read_all $all_pins])"
  }
  puts $out "propagated outputs bounded: $bounded of $outputs ([share $bounded $outputs])"
  puts $out ""
  puts $out "cells of highest power (mW):"
  foreach cell $highest {
    lassign $cell watts name master group
    puts $out [format "%9s  %-14s %-32s %s" [milliwatts $watts] $group $master $name]
  }
  close $out

  set file [open $report]
  puts -nonewline [read $file]
  close $file
  puts "power: report in $report"
  return $total
}
