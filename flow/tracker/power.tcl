# Tracker power estimate

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../power.tcl
set stage $::env(TRACKER_POWER_STAGE)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set report $reports/power_$stage.rpt
if {![file exists $build/$stage.def]} { error "power: no layout $build/$stage.def" }
if {![file exists $saif]} { error "power: no activity file $saif" }

# Read the typical views that the sign-off times power with
# The lane's view states no power, so each lane counts with the lane's own estimate.
read_physical
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_block_liberty $lane_libs(typ) $build/power
read_def $build/$stage.def

# Read the clock and the ports' drivers and loads
set ::clock_tree_built [expr {$stage in {cts global_route detail_route fill}}]
read_port_constraints $::env(TRACKER_SDC)
source $platform/setRC.tcl

# Take the parasitics that the stage has
# Global routes are not kept in the database, so the global routing stage takes the placement
# estimate like the stages before it.
if {$stage in {detail_route fill}} {
  set parasitics "extracted"
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/power/$stage.spef
  read_spef $build/power/$stage.spef
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}

# Find the lane's own estimate, which the lane's final stage gives
set lane_mw {}
set lane_report [expr {[info exists ::env(TRACKER_POWER_LANE)] ? $::env(TRACKER_POWER_LANE) : ""}]
if {$lane_report ne "" && [file exists $lane_report]} {
  set file [open $lane_report]
  if {[regexp -line {^total\s+(\S+)} [read $file] -> lane_total]} { set lane_mw [list [llength $lanes] $lane_total] }
  close $file
}

report_estimate tracker $stage $::clock_tree_built $parasitics $saif $scope $report $lane_mw
