# Tracker clock tree and repair

source [file dirname [info script]]/route_stage.tcl
source [file dirname [info script]]/../spares.tcl
open_corners detail_place 0

# Record timing with ideal clocks
estimate_parasitics -placement
report_corners cts_ideal

# Clear the gap between the strip and the lanes
# Global placement spills cells into the gap, which must stay free. The blockage keeps the cells of
# this stage and the next out of it too, until fill.
set block [ord::get_db_block]
set strip_east [microns [expr {$core_margin_x + $strip_width}]]
set lane_west [[[$block findInst [lindex $lanes 0]] getBBox] xMin]
set core [$block getCoreArea]
odb::dbBlockage_create $block $strip_east [$core yMin] $lane_west [$core yMax]

# Buffer the ports
# Sign-off asks for a buffer at every port that switches. The tone ports' nets are released for
# their buffers, which stand in the rows above lane 0 and below lane 3, and the nets at the lane
# pins are kept again after.
unset_dont_touch [get_nets -of_objects [get_ports tone_*]]
buffer_ports
legalize cts
keep_tone_wires

# Build the tree to the lane clock pins and the strip's registers
# The lanes' views give their own insertion, which the tree builder takes off each lane's branch.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -buf_list $clock_buffers
report_cts -out_file $reports/cts_tree.rpt
keep_spare_flops

# Take the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(TRACKER_SDC)
estimate_parasitics -placement
report_clock_tree cts
report_corners cts_tree

# Repair setup, then hold at both corners
repair_setup $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair slew and load again
# Timing repair can hand a buffer's loads to another buffer of the same net, so one scan enable
# buffer in the south came to drive lane 0's egress slice, 3.8 mm away, at a slew of 5.8 ns.
repair_design
legalize cts

# Check the balance of the two levels and the insertion limit
estimate_parasitics -placement
dict for {corner figures} [report_clock_tree cts_repaired] {
  lassign $figures strip lane flat
  if {abs($strip - $lane) > $lane_balance_limit} {
    error [format "cts: at %s the strip registers are clocked %+.3f ns from the lane registers" $corner [expr {$strip - $lane}]]
  }
  if {$flat > $insertion_limit} { error [format "cts: insertion reaches %.3f ns at %s" $flat $corner] }
}
report_corners cts
report_design_area
save_stage cts
