# Rewiring of the tracker's metal revision

source [file dirname [info script]]/../tracker/route_stage.tcl
set out $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports
open_corners fill
set block [ord::get_db_block]

# Find an instance or a net by the plan's name, whose brackets the database escapes
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

proc plan_net {name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts "rewire: new net $name"
  }
  return $net
}

# Move one pin to a net, and keep both nets for rerouting
proc move_pin {inst_name pin net_name} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} { error "rewire: no instance $inst_name" }
  if {![[$inst getMaster] isCore]} { error "rewire: $inst_name is not a standard cell" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [plan_net $net_name]

  # Lift the spares' hold for the move alone
  set kept [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch]} }]
  foreach object [list $inst $old $net] { if {$object ne "NULL"} { $object setDoNotTouch 0 } }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object [list $inst $old $net] flag $kept { if {$object ne "NULL"} { $object setDoNotTouch $flag } }
  dict set ::touched [$net getName] 1
  puts "rewire: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Read the plan
set handle [open $::env(ECO_PLAN)]
set plan [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#|\s*$)}]
close $handle
set cells_before [llength [$block getInsts]]
set places_before [lmap inst [$block getInsts] { list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] }]

# Rewire the spares and ties
set touched {}
set used {}
foreach line $plan {
  lassign [split $line \t] action instance pin net
  switch -- $action {
    mux { lappend used $instance }
    connect { move_pin $instance $pin $net }
    tie {
      # Swap the nets of the two ties of one revision bit
      set first [find_object Inst $instance]
      set second [find_object Inst $pin]
      set first_pin [lindex [$first getITerms] [lsearch -exact [lmap i [$first getITerms] { [$i getMTerm] getSigType }] SIGNAL]]
      set second_pin [lindex [$second getITerms] [lsearch -exact [lmap i [$second getITerms] { [$i getMTerm] getSigType }] SIGNAL]]
      set first_net [[$first_pin getNet] getName]
      set second_net [[$second_pin getNet] getName]
      move_pin $instance [[$first_pin getMTerm] getName] $second_net
      move_pin $pin [[$second_pin getMTerm] getName] $first_net
    }
    default { error "rewire: unknown action $action" }
  }
}

# Take the old wires off every net whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "rewire: [dict size $touched] nets to route again"

# Check that no cell was added, removed, moved or changed
set places_after [lmap inst [$block getInsts] { list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] }]
if {[llength [$block getInsts]] != $cells_before || $places_after ne $places_before} {
  error "rewire: the cells changed"
}
puts "rewire: $cells_before cells, none added, removed, moved or resized"

# Write the rewired layout, the nets to route and the used spares
write_def $out/rewired.def
set handle [open $out/used_spares.txt w]
puts $handle [join [lsort $used] \n]
close $handle
set handle [open $out/patch_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
