# Routing of the tracker's metal revision

# The layout comes with every other net held as special wiring, so the router
# works on the patch's nets alone and never moves a wire of the release.
source [file dirname [info script]]/../tracker/settings.tcl
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)
set out $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports
read_lef $tech_lef
read_lef $cell_lef
read_lef $lane_lef
read_def $out/held.def

# Route on the patch's layers alone
set patch_layers $::env(ECO_LAYERS)
set_routing_layers -signal $patch_layers
lassign [split $patch_layers -] bottom_layer top_layer
global_route -congestion_report_file $reports/patch_congestion.rpt -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/patch_drc.rpt
set handle [open $reports/patch_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "route: $markers rule violations on $patch_layers"
write_def $out/held_routed.def
# The held wires count in these markers, so the spliced layout is checked whole later
