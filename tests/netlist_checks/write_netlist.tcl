# Netlist of a layout database

set database $::env(NETLIST_DATABASE)
set out $::env(NETLIST_OUT)
file mkdir [file dirname $out]

# Read the layout as its stage left it
read_db $database
set block [ord::get_db_block]
puts "write_netlist: [$block getName] with [llength [$block getInsts]] instances from $database"

# Write the netlist
write_verilog $out
puts "write_netlist: netlist in $out"
