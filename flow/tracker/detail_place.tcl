# Tracker detailed placement

source [file dirname [info script]]/stage.tcl
open_stage scan_stitch

# Buffer long and heavily loaded nets
# The scan enable and the reset reach every strip flop, so they get their trees here.
estimate_parasitics -placement
repair_design

# Legalise the strip
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

report_stage_timing placed
save_stage detail_place
