# Lane final layout and netlist

source [file dirname [info script]]/stage.tcl
read_physical
read_db $build/10_fill.odb
set final $build/final
file mkdir $final

# Write the routed and filled layout, as sign-off and the GDS merge read it
write_def $final/lane.def
puts "final: [llength [[ord::get_db_block] getInsts]] instances in $final/lane.def"

# Write the netlist for the top
write_verilog $final/lane.v
puts "final: netlist in $final/lane.v"
