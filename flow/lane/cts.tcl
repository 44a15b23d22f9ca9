# Lane clock tree and repair

source [file dirname [info script]]/route_stage.tcl
open_corners 6_detail_place 0
set block [ord::get_db_block]

# Record timing with ideal clocks
estimate_parasitics -placement
report_corners 7_cts_ideal

# Build the tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -buf_list $clock_buffers
report_cts -out_file $reports/7_cts_tree.rpt

# Give every gated clock left without a tree one buffer
set mended 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks [llength [$net getITerms]]
  incr sinks -1
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} { set buffered 1 }
  }
  if {$buffered || $sinks > $small_clock_sinks} continue
  insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer -buffer_name clock_leaf -net_name clock_leaf
  incr mended
}
puts "cts: $mended gated clocks of $small_clock_sinks registers or fewer got a buffer"

# Take the port budgets from the tree
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_tree 7_cts clk
report_corners 7_cts_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize cts

estimate_parasitics -placement
report_clock_tree 7_cts_repaired clk
report_corners 7_cts
report_design_area
save_stage 7_cts
