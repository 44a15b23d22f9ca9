# Lane stage procedures

source [file dirname [info script]]/settings.tcl
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

proc read_views {{corner slow}} {
  foreach lib [concat [list $::cell_libs($corner)] $::macro_libs($corner)] { read_liberty $lib }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
}

# Find the instances of a kept module in the netlist
proc module_instances {module} {
  set text [read [set file [open $::env(LANE_NETLIST)]]]
  close $file
  regexp -all -inline -line "^\\s*$module\\s+(\\S+)\\s*\\(" $text
}

# Find the cells under a hierarchical instance
proc members {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix/" [$inst getName]] == 0} { lappend found $inst }
  }
  return $found
}

# Follow each scan chain from its input to its output, through buffers
proc trace_chains {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set target "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set ended 0
    while {!$ended} {
      set next ""
      set queue [list $net]
      while {[llength $queue] && $next eq "" && !$ended} {
        set queue [lassign $queue here]
        foreach bterm [$here getBTerms] { if {[$bterm getName] eq $target} { set ended 1 } }
        foreach iterm [$here getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD"} {
            set next $inst
          } elseif {[string match sg13g2_buf_* $master]} {
            lappend queue [[$inst findITerm X] getNet]
          }
        }
      }
      if {$ended} break
      if {$next eq ""} { error "trace_chains: chain $chain breaks after $flops flops" }
      incr flops
      if {$flops > 1000000} { error "trace_chains: chain $chain loops" }
      set net [[$next findITerm Q] getNet]
    }
    puts "trace_chains: chain $chain runs from scan_in\[$chain\] through $flops flops to $target"
    lappend lengths $flops
  }
  return $lengths
}

# Read the constraints and stop on any warning
# A constraint whose object matches nothing is only warned about and then does nothing.
proc read_constraints {sdc} {
  with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  set warnings [regexp -all -line {^\[WARNING} $text]
  if {$warnings} { error "stage: $sdc gave $warnings warnings, such as an object that matches nothing" }
}

# Check that every macro is placed on the manufacturing grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} { lappend faults "$name is off the manufacturing grid"; break }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults { puts "stage: macro fault, $fault" }
  if {[llength $faults]} { error "stage: [llength $faults] macro faults" }
  puts "stage: [llength $macros] macros placed on the grid, inside the core and apart"
}

# Check that every supply pin of a cell or macro is on a supply net of its own kind
proc check_supplies {} {
  set pins 0
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
      }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "stage: supply fault, $fault" }
  if {[llength $faults]} { error "stage: [llength $faults] of $pins supply pins unconnected" }
  puts "stage: $pins supply pins connected"
}

proc open_stage {name} {
  puts "stage: open $name"
  read_physical
  read_views slow
  read_db $::build/$name.odb
  read_constraints $::env(LANE_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  puts "stage: save $name"
  # Connect the supplies of the cells that this stage added
  if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc report_stage_timing {name} {
  estimate_parasitics -placement
  set file $::reports/${name}_timing.rpt
  puts "stage: timing of $name at the slow corner"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  with_output_to_variable slack { report_worst_slack -max -digits 3 }
  with_output_to_variable tns { report_tns -digits 3 }
  set out [open $file w]
  puts $out $slack
  puts $out $tns
  close $out
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_design_area
  puts "stage: report in $file"
}
