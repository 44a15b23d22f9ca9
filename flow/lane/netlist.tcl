# Lane netlist of a layout stage

source [file dirname [info script]]/stage.tcl
set stage [expr {[info exists ::env(LANE_NETLIST_STAGE)] ? $::env(LANE_NETLIST_STAGE) : "5_scan_stitch"}]
read_physical
read_db $build/$stage.odb
set block [ord::get_db_block]
set out $::env(LANE_NETLIST_OUT)
file mkdir [file dirname $out]

# Write the whole netlist
write_verilog $out
puts "netlist: [llength [$block getInsts]] instances in $out"

# Write a copy without the ports that the comparison leaves out
# The RTL ties the scan outputs to zero, so only the stitched netlist drives them.
if {[info exists ::env(LANE_COMPARED_OUT)]} {
  foreach pattern $::env(LANE_UNCOMPARED_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
  }
  write_verilog $::env(LANE_COMPARED_OUT)
  puts "netlist: without $::env(LANE_UNCOMPARED_PORTS) in $::env(LANE_COMPARED_OUT)"
}
