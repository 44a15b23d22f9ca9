# Lane clock tree and repair

source [file dirname [info script]]/route_stage.tcl
source [file dirname [info script]]/../spares.tcl
open_corners 6_detail_place 0
set block [ord::get_db_block]

# Record timing with ideal clocks
estimate_parasitics -placement
report_corners 7_cts_ideal

# Buffer the ports
buffer_ports

# Keep the tone input buffers in the rows at their pins, sized for the corridor wire
# Later repair would take them back to the smallest buffer, so they are kept from it.
set input_group [lindex [[$block findRegion tone_input] getGroups] 0]
set input_master [[ord::get_db] findMaster $tone_input_buffer]
set grouped 0
foreach bterm [$block getBTerms] {
  if {![string match tone_in* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    $input_group addInst $buffer
    $buffer swapMaster $input_master
    $buffer setDoNotTouch 1
    incr grouped
  }
}
puts "cts: $grouped tone input buffers kept at their pins, as $tone_input_buffer"

# Move the buffers of pins at a placement blockage beside their nearest load
# The tone input pins stand at the corridor's blocked end, where the legalizer would throw their buffers out west.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set reach [expr {round(($core_margin_y + $row_height) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set blocked 0
  foreach box $blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} { set blocked 1 }
  }
  if {!$blocked} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    $buffer setLocation {*}[nearest_gate [[$buffer findITerm X] getNet] $x $y]
    incr moved
  }
}
puts "cts: $moved port buffers moved beside their loads"
repair_design
legalize cts

# Build the tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -buf_list $clock_buffers
report_cts -out_file $reports/7_cts_tree.rpt
keep_spare_flops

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
