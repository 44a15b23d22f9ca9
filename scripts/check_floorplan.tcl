# Floorplan and scan check

# Usage: openroad -exit scripts/check_floorplan.tcl with LEVEL=lane or tracker and DEF=placed.def
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {lane tracker}} { puts "check_floorplan: FAIL, LEVEL must be lane or tracker"; exit 1 }
# A lane after global placement (STAGE=global) is neither legalized nor stitched yet, so its keep-outs are
# checked by their blockages and its scan flops by their enables.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed global} || ($stage eq "global" && $level ne "lane")} {
  puts "check_floorplan: FAIL, STAGE must be placed, or global for the lane"
  exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]
set defaults(lane) {LANE_BUILD build/lane DEF build/lane/6_detail_place.def}
set defaults(tracker) {TRACKER_BUILD build/tracker TRACKER_LANE_VIEWS build/lane/views DEF build/tracker/detail_place.def}
foreach {name value} $defaults($level) {
  if {![info exists ::env($name)]} { set ::env($name) $root/$value }
}
set failures 0
set checks 0
proc result {name ok detail} {
  incr ::checks
  if {!$ok} { incr ::failures }
  puts [format "check_floorplan: %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Read the layout and the flow's settings
if {[catch {
  source $root/flow/$level/settings.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  if {$level eq "lane"} { foreach lef $macro_lefs { read_lef $lef } } else { read_lef $lane_lef }
  read_def $::env(DEF)
} message]} {
  puts "check_floorplan: FAIL, cannot read the $level layout: $message"
  exit 1
}
puts "check_floorplan: $level from $::env(DEF)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
proc inside {box x0 y0 x1 y1} {
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc is_scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *_buf_* $name] || [string match *_inv_* $name] || [string match *_dlygate* $name]}
}

# Check the routing layers
result layers [expr {$signal_layers eq "Metal1-Metal5"}] "signal layers $signal_layers"

# Check the utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  if {![overlaps $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} continue
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
if {$level eq "lane"} {
  result utilization [expr {$utilization <= $target_utilization}] \
    [format "%.1f%% of the core left free by macros, bound %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  result utilization 1 [format "%.1f%% of the core left free by the lanes, not bound at the top" [expr {100 * $utilization}]]
}

# Check the macros
if {$level eq "lane"} {
  set banks {}
  set diagonal {}
  foreach inst $macros {
    if {[string match *_2P_* [[$inst getMaster] getName]]} {
      regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number
      lappend banks [list $number $inst]
    } else {
      lappend diagonal $inst
    }
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
  set wanted {R0 MX R0 MX}
  set ok [expr {[llength $banks] == 4 && [llength $diagonal] == 1}]
  set seen {}
  if {$ok} {
    foreach bank $banks orientation $wanted {
      lappend seen [$bank getOrient]
      if {[$bank getOrient] ne $orientation} { set ok 0 }
    }
    lappend seen [$diagonal getOrient]
    if {[$diagonal getOrient] ne "R0"} { set ok 0 }
  }
  result orientation $ok "banks 0 to 3 and diagonal: $seen, wanted $wanted R0"
  set ok [expr {[llength $banks] == 4 && [llength $diagonal] == 1}]
  if {$ok} {
    set column [concat $banks [list $diagonal]]
    for {set index 1} {$index < 5} {incr index} {
      set upper [[lindex $column [expr {$index - 1}]] getBBox]
      set lower [[lindex $column $index] getBBox]
      if {[$lower yMax] > [$upper yMin] || [$lower xMin] >= [$upper xMax] || [$lower xMax] <= [$upper xMin]} { set ok 0 }
    }
    set corridor_x0 [expr {[$core xMax] - round($corridor_width * $dbu)}]
    foreach inst $column { if {[[$inst getBBox] xMax] > $corridor_x0} { set ok 0 } }
  }
  result column $ok "bank 0 north to bank 3, then the diagonal memory, west of the corridor"
} else {
  set ok [expr {[llength $macros] == 4}]
  set seen {}
  foreach lane $lanes {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} { set ok 0; continue }
    lappend seen [$inst getOrient]
    if {[$inst getOrient] ne $lane_orientation} { set ok 0 }
  }
  result orientation $ok "lanes 0 to 3: $seen, wanted $lane_orientation"
  set ok 1
  set widest 0.0
  set previous ""
  foreach lane $lanes {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} { set ok 0; break }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set channel [um [expr {[$previous yMin] - [$box yMax]}]]
      set widest [expr {max($widest, $channel)}]
      if {$channel < 0 || $channel > 30.0 || [$box xMin] != [$previous xMin]} { set ok 0 }
    }
    set previous $box
  }
  result column $ok [format "lanes 0 north to 3 south in one column, widest channel %.2f um, bound 30 um" $widest]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  result outline [expr {$ratio >= 2.5 && $ratio <= 3.5}] [format "%.2f times as tall as wide, wanted about 3" $ratio]
}

# Check the keep-outs
set strays {}
if {$level eq "lane"} {
  set x0 [expr {[$core xMax] - round($corridor_width * $dbu)}]
  set ry0 [expr {[$core yMin] + round($tone_region_bottom * $dbu)}]
  set ry1 [expr {$ry0 + round($tone_region_height * $dbu)}]
  set iy0 [expr {[$core yMax] - round($tone_input_height * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set kept {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend kept [$blockage getBBox] }
  }
  proc blocked {x0 y0 x1 y1} {
    foreach box $::kept { if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { return 1 } }
    return 0
  }
  if {$stage eq "global"} {
    if {$ry1 < $iy0 && ![blocked $x0 $ry1 [$core xMax] $iy0]} { lappend strays "no blockage over the corridor between the tone register and the input rows" }
    if {$ry0 > [$core yMin] && ![blocked $x0 [$core yMin] [$core xMax] $ry0]} { lappend strays "no blockage over the corridor south of the tone register" }
    foreach macro $macros {
      set m [$macro getBBox]
      if {![blocked [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $halo}] [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $halo}]]} {
        lappend strays "no blockage over [$macro getName] and its halo"
      }
    }
  }
  foreach inst [expr {$stage eq "global" ? {} : $cells}] {
    set box [$inst getBBox]
    if {[overlaps $box $x0 [$core yMin] [$core xMax] [$core yMax]] && ![inside $box $x0 $ry0 [$core xMax] $ry1]
        && ![inside $box $x0 $iy0 [$core xMax] [$core yMax]]} {
      lappend strays "[$inst getName] in the corridor"
      continue
    }
    foreach macro $macros {
      set m [$macro getBBox]
      if {[overlaps $box [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $halo}] [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $halo}]]} {
        lappend strays "[$inst getName] in the halo of [$macro getName]"
        break
      }
    }
  }
  set where [expr {$stage eq "global" ? "blockages over the corridor outside its two regions and the macro halos" : "corridor outside the tone register and input rows, macro halos"}]
} else {
  set strip_x1 [expr {[$core xMin] + round($strip_width * $dbu)}]
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[overlaps $box [$m xMin] [$m yMin] [$m xMax] [$m yMax]]} { lappend strays "[$inst getName] over [$macro getName]" }
    }
  }
  foreach lane $lanes {
    set index [string index $lane end]
    set bounds [[$block findInst $lane] getBBox]
    set found 0
    foreach inst $cells {
      set name [$inst getName]
      set member 0
      foreach pattern $slice_patterns { if {[string match [format $pattern $index] $name]} { set member 1 } }
      if {!$member} continue
      incr found
      if {![inside [$inst getBBox] [$core xMin] [$bounds yMin] $strip_x1 [$bounds yMax]]} {
        lappend strays "$name away from $lane"
      }
    }
    if {!$found} { lappend strays "no slice cells of $lane" }
  }
  set where "lanes free of cells, slices in the strip beside their lane"
}
result keep-outs [expr {![llength $strays]}] "$where: [llength $strays] faults[expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]"

# Check the pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [edge_of $bterm]
  set want [expr {[string match tone_in* $name] ? "north" : [string match tone_out* $name] ? "south" : "west"}]
  if {$edge ne $want} { lappend wrong "$name on $edge"; continue }
  set box [$bterm getBBox]
  if {$level eq "lane" && $want ne "west"} {
    if {[$box xMin] < [$core xMax] - round($corridor_width * $dbu)} { lappend wrong "$name outside the corridor" }
  }
  if {$level eq "tracker" && $want ne "west"} {
    set lane [$block findInst [expr {$want eq "north" ? "u_lane0" : "u_lane3"}]]
    set pin [$lane findITerm $name]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found || abs($x - $pin_x) > $dbu} { lappend wrong "$name not over [$lane getName]" }
  }
  if {$level eq "tracker" && $want eq "west"} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > $west_pin_span / 2 * $dbu} { lappend wrong "$name away from the middle" }
  }
}
result pins [expr {![llength $wrong]}] "tone_in north, tone_out south, the rest west: [llength $wrong] faults[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"

# Trace the scan chains
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list lane $inst $pin]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}
proc centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set visits [dict create]
set broken {}
set lengths {}
set segments {}
for {set chain 0} {$stage eq "placed" && $chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend broken "scan_in\[$chain\] missing"; continue }
  set net [$bterm getNet]
  set length 0
  set entry [centre $bterm]
  set segment {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} { lappend broken "chain $chain splits or stops after $length flops at [$net getName] ([llength $sinks] sinks)"; break }
    lassign [lindex $sinks 0] kind what pin
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $what"
      } elseif {[llength $segment]} {
        lappend segments [list $chain $entry $segment [centre [$block findBTerm $what]]]
      }
      break
    }
    if {$kind eq "lane"} {
      set out [$what findITerm [string map {scan_in scan_out} $pin]]
      set net [$out getNet]
      if {$net eq "NULL"} { lappend broken "[$what getName]/[$out getName] open"; break }
      lassign [$out getAvgXY] found x y
      set entry [list $x $y]
      set segment {}
      continue
    }
    set name [$what getName]
    if {[dict exists $visits $name]} { lappend broken "chain $chain meets $name again"; break }
    dict set visits $name $chain
    lappend segment $what
    incr length
    set net [[$what findITerm Q] getNet]
    if {$net eq "NULL"} { lappend broken "chain $chain stops at $name"; break }
  }
  lappend lengths $length
}
set flops 0
set enables 0
set enable_net [expr {[$block findBTerm scan_en] eq "NULL" ? "" : [[$block findBTerm scan_en] getNet]}]
set plain_masters [dict keys $scan_swap]
set spare_flops 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $plain_masters} { lappend broken "[$inst getName] is no scan flop" }
  if {![is_scan_flop $inst]} continue

  # Count the spare flops apart, since they stay off the chains
  if {[regexp {^spare_r[0-9]+c[0-9]+_} [$inst getName]]} {
    incr spare_flops
    if {[dict exists $visits [$inst getName]]} { lappend broken "spare [$inst getName] on chain [dict get $visits [$inst getName]]" }
    continue
  }
  incr flops
  if {$stage eq "placed" && ![dict exists $visits [$inst getName]]} { lappend broken "[$inst getName] on no chain" }
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {$net eq $enable_net} {
      if {$inversions % 2 == 0} { incr enables }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {$enables != $flops} { lappend broken "[expr {$flops - $enables}] flops without scan_en through buffers" }
if {$stage eq "global"} {
  set summary "$flops scan flops on scan_en, to be stitched"
} else {
  set summary "$scan_chains chains of $lengths flops, [dict size $visits] of $flops on exactly one"
}
if {$spare_flops} { append summary ", $spare_flops spare flops off the chains" }
result scan [expr {![llength $broken] && $flops > 0}] \
  "$summary: [llength $broken] faults[expr {[llength $broken] ? ", first [lindex $broken 0]" : ""}]"

# Check that each chain's own flops nearest its pins begin and end it
# Each top segment is judged from the lane pin where it enters. Synchronizer flops end no chain, so
# they are left out of the comparison. Detailed placement moves one flop in a thousand by more than
# 18 um after stitching, so an end may stand up to 30 um farther than the chain's nearest flop.
if {$stage eq "placed"} {
  set end_tolerance 30.0
  proc distance {inst point} {
    lassign [$inst getLocation] x y
    um [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
  set misplaced {}
  foreach entry $segments {
    lassign $entry chain start members finish
    set first [lindex $members 0]
    set last [lindex $members end]
    set first_nearest Inf
    set last_nearest Inf
    foreach inst $members {
      if {[string match *reset_sync* [$inst getName]]} continue
      set first_nearest [expr {min($first_nearest, [distance $inst $start])}]
      if {$inst ne $first} { set last_nearest [expr {min($last_nearest, [distance $inst $finish])}] }
    }
    set first_distance [distance $first $start]
    set last_distance [distance $last $finish]
    puts [format "check_floorplan: chain %d, %d flops from %s at %.1f um (nearest %.1f) to %s at %.1f um (nearest %.1f)" \
      $chain [llength $members] [$first getName] $first_distance $first_nearest [$last getName] $last_distance $last_nearest]
    if {$first_distance > $first_nearest + $end_tolerance} {
      lappend misplaced [format "chain %d begins %.1f um from its entry, its own nearest flop %.1f" $chain $first_distance $first_nearest]
    }
    if {$last_distance > $last_nearest + $end_tolerance} {
      lappend misplaced [format "chain %d ends %.1f um from scan_out, its own nearest flop %.1f" $chain $last_distance $last_nearest]
    }
  }
  result scan-ends [expr {[llength $segments] && ![llength $misplaced]}] \
    "[llength $segments] segments begin and end at their flops nearest the pins, within $end_tolerance um: [llength $misplaced] faults[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
}

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
