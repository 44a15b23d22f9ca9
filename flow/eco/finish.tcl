# Checks and timing of the tracker's metal revision

source [file dirname [info script]]/../tracker/route_stage.tcl
set out $::env(ECO_BUILD)
set reports $out/reports
read_physical
define_corners {*}$repair_corners
foreach corner $repair_corners {
  read_liberty -corner $corner $cell_libs($corner)
  read_liberty -corner $corner $lane_libs($corner)
}
read_def $out/spliced.def
set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Check the rules, the antennas and the wiring of the whole layout
drt::check_drc -output_file $reports/patch_check_drc.rpt
set handle [open $reports/patch_check_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
set violations [check_antennas -report_file $reports/patch_antennas.rpt]
set faults [wiring_faults finish]
puts "finish: $markers rule violations, $violations antenna violations, $faults wiring faults"

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners patch

# Report the worst paths through each used spare at both corners
set handle [open $out/used_spares.txt]
set used [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set report [open $reports/patch_paths.rpt w]
foreach spare $used {
  foreach pin [get_pins -quiet $spare/* -filter "direction == output"] {
    foreach corner $repair_corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -corner $corner -group_path_count 1] 0]
        if {$path eq ""} continue
        set line [format "%s %s %s slack %.3f ns from %s" [get_full_name $pin] $corner [expr {$side eq "max" ? "setup" : "hold"}] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        puts "finish: $line"
        puts $report $line
      }
    }
  }
}
close $report

# Write the patched layout and its netlist as the tracker's final layout
set final $::env(ECO_FINAL)
file mkdir $final
write_db $out/patch.odb
write_def $final/tracker.def
write_verilog $final/tracker.v
if {$markers || $violations || $faults} { error "finish: the patched layout is not clean" }
