# Scan flop swap

source [file dirname [info script]]/stage.tcl
open_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable and make the tie for scan data
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $scan_tie_cell tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each flop for its twin
# The twins have two more pins, so odb cannot swap the master in place: the flop is made anew
# under its own name, with its nets and its place in a region.
array set twin $scan_swap
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists twin($old_master)]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block [$db findMaster $twin($old_master)] $name]
  foreach {pin net} $nets { [$new findITerm $pin] connect $net }
  [$new findITerm SCE] connect $scan_enable
  [$new findITerm SCD] connect $tie_net
  if {$group ne "NULL"} { $group addInst $new }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, scan data tied to [$tie_net getName] for now"

# Hold every clock gate open during shift
# Synthesis ties the test enable of the gates it infers, which would stop their flops in shift.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set test [$inst findITerm SCE]
  if {[$test getNet] eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr gates
}
puts "scan_swap: test enable of $gates clock gates moved to [$scan_enable getName]"

# Leave the tie unbuffered until the chains replace it
set_dont_touch [get_nets scan_data_tie]

foreach {from to} $scan_swap {
  set count 0
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $from} { incr count } }
  if {$count} { error "scan_swap: $count instances of $from left" }
}

save_stage 2_scan_swap
