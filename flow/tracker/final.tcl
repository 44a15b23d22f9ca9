# Tracker final layout and netlist

source [file dirname [info script]]/stage.tcl
read_physical
read_db $build/fill.odb
set final $build/final
file mkdir $final

# Write the routed and filled layout for the GDS merge
write_def $final/tracker.def
puts "final: [llength [[ord::get_db_block] getInsts]] instances in $final/tracker.def"

# Write the netlist with the lanes as instances
write_verilog $final/tracker.v
puts "final: netlist in $final/tracker.v"
