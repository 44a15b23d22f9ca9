# Constraints as the timer holds them

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
puts "write_sdc: $level in $mode mode, slow corner"

# Read the final netlist and its parasitics
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as after the clock tree
# The helper then gives every port delay the register clock pin nearest the mean arrival as its
# reference. Without the flag the delays would count from the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# Write them with the helper's words resolved
write_sdc -no_timestamp -digits 6 $out

# Count the port delays and their reference pins
set channel [open $out]
set text [read $channel]
close $channel
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set pins [lsort -unique [regexp -all -inline -line {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {!$delays || [llength $pins] != 1 || [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text] != $delays} {
  puts "write_sdc: FAIL, $delays port delays, [llength $pins] reference pins, in $out"
  exit 1
}
regexp {\{([^\}]+)\}} [lindex $pins 0] -> pin
puts "write_sdc: $delays port delays against $pin, in $out"
