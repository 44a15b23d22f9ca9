# Written constraints in OpenSTA alone

# Read the hand-off netlist at one corner
foreach lib $::env(TIME_SDC_LIBS) { read_liberty $lib }
read_verilog $::env(TIME_SDC_NETLIST)
link_design $::env(TIME_SDC_TOP)
puts "time_sdc: read the design"

# Read the written constraints, then the parasitics
read_sdc $::env(TIME_SDC_SDC)
read_spef $::env(TIME_SDC_SPEF)
puts "time_sdc: read the constraints and parasitics"

# Time as the sign-off does
# These are session settings, which no SDC file carries. The sign-off's slack figures include
# recovery, removal and clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst slacks
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
puts "time_sdc: done"
