# Tracker power grid

source [file dirname [info script]]/stage.tcl
open_stage scan_swap

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip grid and the die-wide top straps
define_pdn_grid -name core -voltage_domains CORE -pins $die_stripe_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strip_stripe_layer -width $strip_stripe_width \
  -pitch $strip_stripe_pitch -offset $strip_stripe_offset
add_pdn_stripe -grid core -layer $die_stripe_layer -width $die_stripe_width \
  -pitch $die_stripe_pitch -offset $die_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers "Metal1 $strip_stripe_layer"
add_pdn_connect -grid core -layers "$strip_stripe_layer $die_stripe_layer"

# Join the lanes' supply pins from the top straps
define_pdn_grid -name lanes -macro -cells lane -grid_over_boundary
add_pdn_connect -grid lanes -layers "$lane_supply_layer $die_stripe_layer"

pdngen
save_stage pdn
