# Lane power grid

source [file dirname [info script]]/stage.tcl
open_stage 2_scan_swap

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pin_stripe_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $pin_stripe_layer -width $pin_stripe_width -pitch $pin_stripe_pitch \
  -offset $pin_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pin_stripe_layer]
add_pdn_connect -grid core -layers [list $strap_layer $pin_stripe_layer]

# Build the macro grid across the supply pins of the SRAMs
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer]
add_pdn_connect -grid memories -layers [list $strap_layer $pin_stripe_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
