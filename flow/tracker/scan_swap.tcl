# Tracker scan swap

source [file dirname [info script]]/stage.tcl
open_stage floorplan

# Swap every flop of the strip for its scan twin
# The twin has two more pins, so each flop is rebuilt under its own name with its connections,
# location and fence, and SCD stays open until the stitch.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
array set twin $scan_swap
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend links [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  foreach {pin net} $links { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}
puts "scan: $swapped flops swapped for scan twins"
if {!$swapped} { error "scan: no flop found to swap" }

save_stage scan_swap
