# Tracker stage helpers

source [file dirname [info script]]/settings.tcl
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::lane_lef
}

proc read_views {{corner slow}} {
  read_liberty $::cell_libs($corner)
  read_liberty $::lane_libs($corner)
}

proc open_stage {name} {
  puts "stage: open $name"
  read_physical
  read_views slow
  read_db $::build/$name.odb
  read_sdc $::env(TRACKER_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  puts "stage: save $name"
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc microns {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc report_stage_timing {name} {
  estimate_parasitics -placement
  set file $::reports/${name}_timing.rpt
  puts "stage: timing of $name at the slow corner"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
  }
  set out [open $file w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_design_area
  puts "stage: report in $file"
}
