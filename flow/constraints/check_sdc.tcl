# Constraint read check

# Usage: openroad -exit check_sdc.tcl with env SDC, NETLIST, TOP and LIBS (slow Liberty files),
# optional LEFS and TREE=1 to read the constraints as after the clock tree.
foreach name {SDC NETLIST TOP LIBS} {
    if {![info exists ::env($name)]} { puts "check_sdc: FAIL, $name is not set"; exit 1 }
}

# Read the design
if {[info exists ::env(LEFS)] && [info commands read_lef] ne ""} {
    foreach lef $::env(LEFS) { read_lef $lef }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Read the constraints
if {[info exists ::env(TREE)] && $::env(TREE)} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(VIEWS)] && $::env(VIEWS)} { set ::timing_views 1 }
puts "check_sdc: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "check_sdc: FAIL, $message"
    exit 1
}

# Report what the constraints leave open
puts "check_sdc: check_setup"
check_setup -verbose
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "check_sdc: done"
