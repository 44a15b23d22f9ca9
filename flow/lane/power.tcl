# Lane power estimate

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/../power.tcl
set stage $::env(LANE_POWER_STAGE)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set report $reports/power_$stage.rpt
if {![file exists $build/$stage.def]} { error "power: no layout $build/$stage.def" }
if {![file exists $saif]} { error "power: no activity file $saif" }

# Read the typical views that the sign-off times power with
# These are the platform's cells and 1-port SRAM, and the kit's 2-port SRAM, which the platform lacks.
read_physical
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_block_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $build/power
read_block_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $build/power
read_def $build/$stage.def

# Read the clock and the ports' drivers and loads
set stage_number [lindex [split $stage _] 0]
set ::clock_tree_built [expr {$stage_number >= 7}]
read_port_constraints $::env(LANE_SDC)
source $platform/setRC.tcl

# Take the parasitics that the stage has
# Global routes are not kept in the database, and OpenROAD's router left this layout congested after
# 13 minutes, so the global routing stage takes the placement estimate like the stages before it.
if {$stage_number >= 9} {
  set parasitics "extracted"
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/power/$stage.spef
  read_spef $build/power/$stage.spef
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}

report_estimate lane $stage $::clock_tree_built $parasitics $saif $scope $report
