# Tracker detailed placement

source [file dirname [info script]]/stage.tcl
open_stage scan_stitch

# Let each fence keep the cells that repair put inside it
# The legalizer admits only members to a fence, and would throw these out of the strip.
proc adopt_repair_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
    puts "detail_place: $adopted repair cells join [$region getName]"
  }
}

# Buffer long and heavily loaded nets
# The scan enable and the reset reach every strip flop, so they get their trees here.
estimate_parasitics -placement
repair_design
adopt_repair_cells

# Legalise the strip
detailed_placement -max_displacement $max_displacement

# Size and buffer the failing paths, then legalise again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
adopt_repair_cells
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

report_stage_timing placed
save_stage detail_place
