# Flat timing of the tracker and its lanes

set root [file normalize [file join [file dirname [info script]] ..]]
set problems {}
set notes {}

# A timing miss at one lane port bit carries the key under which signoff/pending can list it.
proc problem {kind text {key ""}} {
  lappend ::problems [concat [list $kind $text] [expr {$key eq "" ? {} : [list $key]}]]
  puts "flat_timing: FAIL $kind: $text[expr {$key eq "" ? "" : " ($key)"}]"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

proc ns {value} {
  if {[finite $value]} { return [format %.3f $value] }
  return -
}

proc tab {channel args} { puts $channel [join $args \t] }

# Collect the summary of the session files
# Each session writes result.tsv, and a missing or cut file is a session that did not finish.
if {[setting FLAT_SUMMARY 0]} {
  set out [setting FLAT_OUT build/flat]
  set sessions [setting FLAT_SESSIONS]

  # Read the rows of signoff/pending that list a lane port bit's budget miss
  # Each key names one instance, port bit, corner and mode, and only that failure stays open under it.
  set pending_file [setting FLAT_PENDING signoff/pending]
  set rows [dict create]
  set row_faults {}
  if {![file readable $pending_file]} {
    lappend row_faults "cannot read the pending list $pending_file"
  } else {
    set channel [open $pending_file]
    set text [read $channel]
    close $channel
    foreach row [split $text \n] {
      if {![regexp {^(flat-budget\S*)\s*(.*)$} $row -> key figure]} continue
      if {![regexp {^flat-budget-(u_lane[0-3])-([A-Za-z_]+(\[[0-9]+\])?)-(slow|fast)-(func|shift)$} $key]} {
        lappend row_faults "row $key of $pending_file names no port bit failure: its key must be flat-budget-INSTANCE-PORT-CORNER-MODE"
      } elseif {[dict exists $rows $key]} {
        lappend row_faults "row $key stands twice in $pending_file"
      } elseif {$figure eq ""} {
        lappend row_faults "row $key of $pending_file gives no figure"
      } else {
        dict set rows $key [string trim $figure]
      }
    }
  }

  set report [open $out/flat_timing.rpt w]
  set failures 0
  set counts [dict create]
  set listed [dict create]
  foreach session $sessions {
    set file $out/$session/result.tsv
    if {![file exists $file]} {
      problem missing "no result for $session ($file)"
      incr failures
      dict incr counts missing
      continue
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
      problem error "the $session session did not finish"
      dict incr counts error
      incr failures
    }
    puts $report "== $session"
    puts "flat_timing: == $session"
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        fail {
          lassign $fields - kind text key
          if {$kind eq "budget" && $key ne "" && [dict exists $rows $key]} {
            dict lappend listed $key $session
            set text "OPEN $kind: $text, listed in $pending_file as $key"
          } else {
            dict incr counts $kind
            incr failures
            set text "FAIL $kind: $text[expr {$key eq "" ? "" : " ($key)"}]"
          }
        }
        end { continue }
        default { set text [join $fields "  "] }
      }
      puts $report $text
      if {[lindex $fields 0] in {fail figure}} { puts "flat_timing: $session $text" }
    }
  }

  # Count the log lines that show a tool error
  foreach log [setting FLAT_LOGS] {
    if {![file exists $log]} continue
    set channel [open $log]
    set errors [llength [regexp -all -inline -line {^.*\[ERROR [A-Z]+-[0-9]+\].*$} [read $channel]]]
    close $channel
    if {$errors} {
      problem error "$errors tool errors in $log"
      dict incr counts error $errors
      incr failures
    }
  }

  # Fail every row under which no failure stands, and every row that cannot be read
  dict for {key figure} $rows {
    if {[dict exists $listed $key]} continue
    lappend row_faults "row $key is listed in $pending_file, but no such failure stands in the sessions run: remove the row"
  }
  foreach fault $row_faults {
    problem pending $fault
    puts $report "FAIL pending: $fault"
    dict incr counts pending
    incr failures
  }
  close $report
  set summary [join [lmap {kind count} $counts { string cat "$count $kind" }] ", "]

  # Leave open only the failures that a row names
  if {$failures || ![llength $sessions]} {
    puts "flat_timing: FAIL, [llength $sessions] sessions, $failures failed checks ($summary); report in $out/flat_timing.rpt"
    exit 1
  }
  if {[dict size $listed]} {
    puts "flat_timing: OPEN lane port budgets, [llength $sessions] sessions, [dict size $listed] failed budget checks, each listed in $pending_file: [join [dict keys $listed] {, }]; report in $out/flat_timing.rpt"
    exit 0
  }
  puts "flat_timing: PASS, [llength $sessions] sessions, 0 failed checks; report in $out/flat_timing.rpt"
  exit 0
}

# Name the session
set_thread_count [setting FLAT_THREADS 4]
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set out [file normalize [setting FLAT_OUT build/flat]/$mode/$corner]
file mkdir $out
set result [open $out/result.tsv w]
puts "flat_timing: $mode mode at the $corner corner, results in $out"

if {[catch {

# Check the inputs
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $corner_names $corner]} { error "unknown corner $corner, not one of [dict keys $corner_names]" }
if {$mode ni {func shift}} { error "unknown mode $mode" }
foreach name {FLOW_HOME PDK_ROOT} {
  if {[setting $name] eq ""} { error "$name is not set" }
}
set platform [setting FLOW_HOME]/platforms/ihp-sg13g2
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set flat_inputs [dict create \
  tracker_netlist [setting FLAT_TRACKER_NETLIST] lane_netlist [setting FLAT_LANE_NETLIST] \
  tracker_spef [setting FLAT_TRACKER_SPEF] lane_spef [setting FLAT_LANE_SPEF] \
  budgets [setting FLAT_BUDGETS $root/flow/constraints/lane_budgets.tcl] \
  sdc [setting FLAT_SDC $root/flow/constraints/tracker_$mode.sdc]]
set lefs [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
  [lmap macro $macros { string cat $kit/sg13g2_sram/lef/$macro.lef }]]

# Choose the Liberty files
# The platform choice reads the files that sign-off reads: the platform's cells (revision 0.1.3), its 1-port
# SRAM, and the kit's 2-port SRAM, which the platform does not carry. The kit choice reads the kit's files
# throughout (cells 0.1.4), as the layout flow does, and is kept for comparison. A missing file fails the
# session and is never replaced by the other set.
set liberty [setting FLAT_LIBERTY platform]
set platform_lib [setting FLAT_PLATFORM_LIB $platform/lib]
set cell_corner [dict get $corner_names $corner]
set macro_corner [dict get $macro_corners $corner]
switch -- $liberty {
  platform {
    set libs [list $platform_lib/sg13g2_stdcell_$cell_corner.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro_corner.lib \
      $platform_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$macro_corner.lib]
  }
  kit {
    set libs [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib] \
      [lmap macro $macros { string cat $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }]]
  }
  default { error "FLAT_LIBERTY is $liberty, not platform or kit" }
}
set missing 0
dict for {name file} $flat_inputs {
  if {$file eq "" || ![file isfile $file] || ![file size $file]} { problem missing "$name: '$file'"; incr missing }
}
foreach file $lefs {
  if {![file isfile $file]} { problem missing "LEF file $file"; incr missing }
}
foreach file $libs {
  if {![file isfile $file] || ![file size $file]} { problem missing "Liberty file $file"; incr missing }
}
if {$missing} { error "$missing inputs missing" }
dict for {name file} $flat_inputs { tab $result input $name [file normalize $file] }

# Mend the platform's SRAM limit
# The platform's SRAM files give the read data's max_capacitance in farads ("6.4e-14") under a pF unit.
# Sign-off reads a copy with 0.064, as the kit has it, so the same copy is written here.
set read_libs {}
foreach lib $libs {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {[string match RM_IHPSG13_* [file tail $lib]] &&
      [regsub -all {(\mmax_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text]} {
    file mkdir $out/liberty
    set lib $out/liberty/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  lappend read_libs $lib
  tab $result input liberty [file normalize $lib]
  if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $text -> revision]} {
    puts "flat_timing: Liberty $lib, revision $revision"
  } else {
    puts "flat_timing: Liberty $lib"
  }
}

# Read the lane budgets
# Every entry is interface, direction, ports, the latest and earliest outside delay in func mode, the
# same in shift mode, and the reason. The latest may be a percentage of the period.
namespace eval ::budget_table [list source [dict get $flat_inputs budgets]]
if {![info exists ::budget_table::lane_budgets]} { error "[dict get $flat_inputs budgets] sets no lane_budgets" }
set budgets {}
set entry 0
set latest_pattern {^([0-9]*\.?[0-9]+)(%?)$}
set earliest_pattern {^-?[0-9]*\.?[0-9]+$}
foreach line [split [string trim $::budget_table::lane_budgets] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  incr entry
  if {[catch {llength $line} words] || $words != 8} {
    problem unparsed "budget entry $entry: $line"
    continue
  }
  lassign $line interface direction ports func_latest func_earliest shift_latest shift_earliest reason
  if {$mode eq "func"} {
    set latest $func_latest
    set earliest $func_earliest
  } else {
    set latest $shift_latest
    set earliest $shift_earliest
  }
  if {$direction ni {input output} || ![regexp $latest_pattern $latest -> number percent] ||
      ![regexp $earliest_pattern $earliest] || ![regexp $latest_pattern $func_latest] ||
      ![regexp $latest_pattern $shift_latest] || ![regexp $earliest_pattern $func_earliest] ||
      ![regexp $earliest_pattern $shift_earliest]} {
    problem unparsed "budget entry $entry: $line"
    continue
  }
  lappend budgets [list $interface $direction $ports $number $percent $earliest]
}
if {![llength $budgets]} { error "no budget entries read" }
puts "flat_timing: [llength $budgets] budget entries"

# Read the design
# The lanes are linked as netlists, and no lane Liberty is read, so every lane register is timed.
foreach lef $lefs { read_lef $lef }
foreach lib $read_libs { read_liberty $lib }
read_verilog [dict get $flat_inputs tracker_netlist]
read_verilog [dict get $flat_inputs lane_netlist]
link_design -hier tracker
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq "" || ![get_property [get_cells $lane] is_hierarchical]} {
    error "$lane is not linked as the lane netlist"
  }
}

# Read the parasitics
proc read_parasitics {} {
  read_spef [dict get $::flat_inputs tracker_spef]
  foreach lane $::lanes { read_spef -path $lane [dict get $::flat_inputs lane_spef] }
}
read_parasitics

# Read the constraints as sign-off does
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER [dict get $corner_names $corner]
set ::SIGNOFF_ROLE $corner
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::env($name) [set ::$name] }
set ::clock_tree_built 1
# The constraints run at the global level from the project's root, so their variables share it with this script.
set here [pwd]
cd $root
uplevel #0 [list source [dict get $flat_inputs sdc]]
cd $here
foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the constraints' arrival search keeps the earlier loads
read_parasitics

# Check the annotation
# Unused SRAM outputs drive no net, and tie cells' nets never switch, so neither counts.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> found] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
set ties 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    incr unannotated
    puts "flat_timing: unannotated port $name"
    continue
  }
  if {$pin eq ""} { problem unparsed "annotation report line: $name"; continue }
  set net [get_property $pin net]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  if {[string match sg13g2_tie* [get_property [get_property $pin instance] ref_name]]} { incr ties; continue }
  incr unannotated
  if {$unannotated <= 20} { puts "flat_timing: unannotated driver $name" }
}
if {$unannotated} { problem unannotated "$unannotated drivers of loaded nets without parasitics" }
if {$partial} { problem unannotated "$partial drivers with parasitics in part" }
if {$ties} { lappend notes "$ties tie cell nets without parasitics, not timed" }
tab $result figure unannotated_drivers $unannotated
tab $result figure partly_annotated_drivers $partial

# Read the clock
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
write_sdc -no_timestamp $out/effective.sdc
set channel [open $out/effective.sdc]
set text [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\[0-9.e+-\]+)" $text -> uncertainty($side)]} {
    error "no $side uncertainty on [get_full_name $clock]"
  }
}
tab $result figure period $period

# Measure insertion at every flop and SRAM clock pin
# Clock gates are no registers here; their flops and the SRAM pins are. The limit is held to the late arrival,
# derate included, and each lane's mean leaves out the SRAMs, as the budget helper does.
set limit [setting FLAT_INSERTION_LIMIT 5.1]
set over 0
set unclocked 0
foreach level [concat tracker $lanes] { set sinks($level) {} }
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    incr unclocked
    if {$unclocked <= 5} { puts "flat_timing: no clock at $name" }
    continue
  }
  set level [lindex [split $name /] 0]
  if {$level ni $lanes} { set level tracker }
  set memory [get_property [get_property $pin instance] is_memory]
  lappend sinks($level) [list $early $late $memory]
  if {$late > $limit} {
    incr over
    if {$over <= 5} { puts "flat_timing: insertion [ns $late] ns at $name" }
  }
}
if {$unclocked} { problem unclocked "$unclocked register clock pins that the clock does not reach" }
if {$over} { problem insertion "$over clock pins with insertion over $limit ns" }
set report [open $out/clock.tsv w]
tab $report level sinks min_ns mean_ns max_ns register_mean_ns
set everything {}
foreach level [concat tracker $lanes] {
  set registers {}
  foreach sink $sinks($level) {
    lassign $sink early late memory
    if {!$memory} { lappend registers [expr {($early + $late) / 2}] }
  }
  if {![llength $registers]} { error "no registers in $level" }
  set mean($level) [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set everything [concat $everything $sinks($level)]
  set early [tcl::mathfunc::min {*}[lmap sink $sinks($level) { lindex $sink 0 }]]
  set late [tcl::mathfunc::max {*}[lmap sink $sinks($level) { lindex $sink 1 }]]
  set middle [expr {[tcl::mathop::+ {*}[lmap sink $sinks($level) { expr {([lindex $sink 0] + [lindex $sink 1]) / 2} }]] / [llength $sinks($level)]}]
  tab $report $level [llength $sinks($level)] [ns $early] [ns $middle] [ns $late] [ns $mean($level)]
  tab $result insertion $level [llength $sinks($level)] [ns $early] [ns $middle] [ns $late] [ns $mean($level)]
}
close $report
set early [tcl::mathfunc::min {*}[lmap sink $everything { lindex $sink 0 }]]
set late [tcl::mathfunc::max {*}[lmap sink $everything { lindex $sink 1 }]]
set middle [expr {[tcl::mathop::+ {*}[lmap sink $everything { expr {([lindex $sink 0] + [lindex $sink 1]) / 2} }]] / [llength $everything]}]
foreach {name value} [list insertion_min $early insertion_mean $middle insertion_max $late] { tab $result figure ${name}_ns [ns $value] }
puts "flat_timing: insertion [ns $early] to [ns $late] ns, mean [ns $middle] ns, over [llength $everything] clock pins"

# Report the flat slack
foreach {side word} {max setup min hold} {
  set worst [worst_slack -$side]
  with_output_to_variable text { report_tns -$side -digits 6 }
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> total]} { error "cannot read report_tns: $text" }
  tab $result figure ${word}_wns_ns [ns $worst]
  tab $result figure ${word}_tns_ns [ns $total]
  puts "flat_timing: $word worst slack [ns $worst] ns, total negative slack [ns $total] ns"
  if {[finite $worst] && $worst < 0} { problem slack "$word worst slack [ns $worst] ns, total [ns $total] ns" }
  if {![finite $worst]} { problem slack "no $word path is timed" }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$word.rpt
}

# Find the leaf pins of a net, and the driver of a lane input outside its lane
proc leaf_pins {net direction} {
  lmap pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
    set pin
  }
}

proc outside_driver {pin} {
  set net [get_property $pin net]
  if {$net eq ""} { return "" }
  set drivers [leaf_pins $net output]
  if {[llength $drivers] == 1} { return $drivers }
  foreach other [get_pins -quiet -of_objects $net] {
    if {![get_property $other is_hierarchical] || [get_property $other direction] ne "output"} continue
    set drivers [leaf_pins [get_nets [get_full_name $other]] output]
    if {[llength $drivers] == 1} { return $drivers }
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports] == 1} { return $ports }
  return ""
}

proc least {values} {
  set finite [lmap value $values { if {![finite $value]} continue; set value }]
  if {![llength $finite]} { return INF }
  tcl::mathfunc::min {*}$finite
}

# Find the budget of a lane port: interface, direction, latest and earliest outside delay
proc budget_of {port} {
  foreach budget $::budgets {
    lassign $budget interface direction ports number percent earliest
    foreach pattern $ports {
      if {[string match $pattern $port]} {
        dict incr ::matched $pattern
        return [list $interface $direction [expr {$percent eq "%" ? $::period * $number / 100.0 : $number}] $earliest]
      }
    }
  }
  return {}
}

# Check every lane port against its budget
# Both count from the mean arrival at the lane's own registers. An input is taken at the output of its outside
# driver and an output from the lane's own driver onwards, so the wire of a crossing belongs to the lane that
# receives it, as the tone budgets assume. The timer's figures at a hierarchical pin are those of one leaf pin
# on its net, so they are not used.
set table [open $out/ports.tsv w]
tab $table instance port bus direction interface budget_ns budget_min_ns setup_slack_ns hold_slack_ns late_ns early_ns status
set matched [dict create]
set unbudgeted [dict create]
set totals [dict create checked 0 over 0 untimed 0 constant 0]
foreach lane $lanes {
  foreach pin [lsort -dictionary [lmap pin [get_pins $lane/*] { get_full_name $pin }]] {
    set port [string range $pin [string length $lane/] end]
    if {$port eq "clk"} continue
    set bus [regsub {\[\d+\]$} $port {}]
    set object [get_pins $pin]
    set direction [get_property $object direction]
    set budget [budget_of $port]
    if {![llength $budget]} { dict lappend unbudgeted $lane $port; continue }
    lassign $budget interface expected limit minimum
    if {$expected ne $direction} { problem structure "$port is an $direction, and its budget is for an $expected"; continue }
    dict incr totals checked
    set inside [get_nets -quiet $pin]
    if {$inside eq ""} { problem structure "no net $pin inside the lane"; continue }
    if {$direction eq "input"} {
      set loads [leaf_pins $inside input]
      set setup [least [lmap load $loads { get_property $load slack_max }]]
      set hold [least [lmap load $loads { get_property $load slack_min }]]
      set driver [outside_driver $object]
      if {$driver eq ""} { problem structure "$pin has no driver outside the lane"; continue }
      set late [get_property $driver arrival_max]
      set early [get_property $driver arrival_min]
      set late [expr {[finite $late] ? $late - $mean($lane) : "-"}]
      set early [expr {[finite $early] ? $early - $mean($lane) : "-"}]
    } else {
      set driver [leaf_pins $inside output]
      if {[llength $driver] != 1} { problem structure "$pin has [llength $driver] drivers inside the lane"; continue }
      set setup [get_property $driver slack_max]
      set hold [get_property $driver slack_min]
      set required [get_property $driver required_max]
      set late [expr {[finite $required] ? $period - $uncertainty(setup) + $mean($lane) - $required : "-"}]
      set required [get_property $driver required_min]
      set early [expr {[finite $required] ? $mean($lane) + $uncertainty(hold) - $required : "-"}]
    }
    set timed [expr {[finite $late] || [finite $early]}]
    if {!$timed && ![finite [get_property $driver arrival_max]]} {
      set status constant
      dict incr totals constant
    } elseif {!$timed} {
      set status untimed
      dict incr totals untimed
    } elseif {([finite $late] && $late > $limit + 1e-6) || ([finite $early] && $early < $minimum - 1e-6)} {
      set status over
      dict incr totals over
      problem budget "$pin: $direction outside its budget of [ns $minimum] to [ns $limit] ns (latest [ns $late], earliest [ns $early])" \
        flat-budget-$lane-$port-$corner-$mode
    } else {
      set status met
    }
    tab $table $lane $port $bus $direction $interface [ns $limit] [ns $minimum] [ns $setup] [ns $hold] [ns $late] [ns $early] $status

    # Keep the worst bit of each bus
    set key [list $lane $bus]
    if {![info exists bus_worst($key)]} { set bus_worst($key) [list $direction $interface $limit $minimum INF INF -INF INF 0 0] }
    lassign $bus_worst($key) - - - - least_setup least_hold latest earliest bits bad
    if {[finite $setup]} { set least_setup [expr {min($least_setup, $setup)}] }
    if {[finite $hold]} { set least_hold [expr {min($least_hold, $hold)}] }
    if {[finite $late]} { set latest [expr {max($latest, $late)}] }
    if {[finite $early]} { set earliest [expr {min($earliest, $early)}] }
    set bus_worst($key) [list $direction $interface $limit $minimum $least_setup $least_hold $latest $earliest [incr bits] \
      [expr {$bad + ($status eq "over")}]]
  }
}
close $table
dict for {lane ports} $unbudgeted {
  problem structure "$lane: [llength $ports] ports without a budget entry ([lrange $ports 0 3] ...)"
}
foreach budget $budgets {
  foreach pattern [lindex $budget 2] {
    if {![dict exists $matched $pattern]} { problem structure "budget pattern $pattern matches no lane port" }
  }
}

# Write the bus summary
foreach key [lsort -dictionary [array names bus_worst]] {
  lassign $bus_worst($key) direction interface limit minimum least_setup least_hold latest earliest bits bad
  tab $result bus {*}$key $direction $interface [ns $limit] [ns $minimum] [ns $latest] [ns $earliest] [ns $least_setup] [ns $least_hold] $bits $bad
}
dict for {name count} $totals { tab $result figure lane_bits_$name $count }
puts "flat_timing: [dict get $totals checked] lane port bits, [dict get $totals over] over budget, [dict get $totals untimed] untimed, [dict get $totals constant] constant"

} message]} {
  problem error $message
}

# Close the session
foreach note $notes { tab $result note $note }
foreach item $problems { tab $result fail {*}$item }
tab $result end
close $result
if {[llength $problems]} {
  puts "flat_timing: FAIL, $mode $corner, [llength $problems] failed checks"
  exit 1
}
puts "flat_timing: PASS, $mode $corner"
exit 0
