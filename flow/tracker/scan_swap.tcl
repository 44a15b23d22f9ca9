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

# Hold every clock gate open during shift
# Synthesis ties the test enable of the gates it infers to a tie cell of its own, which would stop
# their flops in shift. A tie left without a load is removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set test [$inst findITerm SCE]
  set net [$test getNet]
  if {$net eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  if {$net ne "NULL"} { lappend ties $net }
  incr gates
}
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { error "scan: [$net getName] is driven by [$inst getName]" }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: test enable of $gates clock gates moved to [$scan_enable getName], $removed tie cells removed"

save_stage scan_swap
