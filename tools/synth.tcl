# Synthesis of one level

# Read the words of the command line
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set arg($key) $value
}
foreach key {top files sdc out libs lef threads} {
  if {![info exists arg($key)]} { error "synth.tcl: missing $key=" }
}
file mkdir $arg(out)
puts "synth: $arg(top) into $arg(out)"

set_thread_count $arg(threads)

# Read cells, macros and wires
foreach lib $arg(libs) { read_liberty $lib }
read_lef -tech $arg(lef)

# Leave out the cells that the layout swaps or never uses
# Scan twins come from the layout's swap, so synthesis maps to plain flops only.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source
# These come before linking, so that the outline and the RTL check see the same registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# Read the source
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list
puts "synth: [llength $sources] source files"
read_rtl -top $arg(top) {*}$sources
# Keep the modules that the layout finds by name
if {[info exists arg(keep)] && $arg(keep) ne ""} { set_keep_hierarchy {*}$arg(keep) }
link_design $arg(top)
# Let the SDC source the port budget procedures of sign-off
if {[info exists arg(sdc_dir)]} { read_sdc -read_dir $arg(sdc_dir) $arg(sdc) } else { read_sdc $arg(sdc) }

# Time the reset against the clock in synthesis alone
# A maximum delay from the reset input keeps every enable behind that reset from a clock gate
# (SEQ-011 counts them as untimed), so synthesis drops that exception and keeps the input delay.
# The layout reads the constraints whole.
if {[info exists arg(reset)]} { unset_path_exceptions -setup -from [get_ports $arg(reset)] }

# Build the netlist
synthesize -stages $arg(out)/stages
report_results
write_hints $arg(out)/hints

# Write the netlist and reports
write_netlist $arg(out)/$arg(top).v
report_cell_usage > $arg(out)/cells.rpt
report_cell_usage -flat > $arg(out)/cells_flat.rpt
report_design_area > $arg(out)/area.rpt
report_checks -path_delay max -path_count 10 > $arg(out)/timing.rpt
report_worst_slack -max > $arg(out)/slack.rpt
report_tns >> $arg(out)/slack.rpt
write_register_record $arg(out)/registers.txt
puts "synth: done"
