# Memory power by port, on the sign-off's power run
# Reads the files that the sign-off's power check read (its folder in SIGNOFF_DIR) and times each
# memory again with one port's pins made quiet, so that the difference is that port's share.

set dir $::env(SIGNOFF_DIR)
set libs [list $::env(CELL_LIB_TYP)]
foreach lib [lsort [glob -nocomplain $dir/power/macro*.lib]] { lappend libs $lib }
if {[llength $libs] < 2} { error "power_ports: no memory views in $dir/power" }
foreach lib $libs { read_liberty $lib }
read_db $dir/layout/final.odb
set spef [lindex [glob $dir/parasitics/typ*.spef] 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $dir/power/ports.sdc
namespace eval ::so {}
source $dir/activity/activity.tcl

# Time each memory whole and with one port quiet
set memories [get_cells -hierarchical -filter "ref_name =~ RM_*"]
if {[llength $memories] == 0} { error "power_ports: no memory instances" }
puts "memory\tport\tmw"
foreach memory $memories {
  set name [get_full_name $memory]
  set whole [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]
  foreach port {A B} {
    set pins [get_pins -quiet -of_objects $memory -filter "name =~ ${port}_*"]
    if {[llength $pins] == 0} continue
    set kept {}
    foreach pin $pins {
      if {[get_property $pin direction] ne "input"} continue
      lappend kept [list $pin [get_property $pin activity]]
      sta::set_power_pin_activity $pin 0 0
    }
    set quiet [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]
    puts [format "%s\t%s\t%.4f" $name $port [expr {($whole - $quiet) * 1e3}]]
    foreach item $kept {
      lassign $item pin value
      sta::set_power_pin_activity $pin [lindex $value 0] [lindex $value 1]
    }
  }
  puts [format "%s\twhole\t%.4f" $name [expr {$whole * 1e3}]]
}
puts "power_ports: done"
