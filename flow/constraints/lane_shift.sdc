# Lane constraints, shift mode

# Define the clock
set period 20.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive the inputs and load the outputs
# The session that writes the timing views sets ::timing_views, because the view writer counts the
# clock port's driving cell into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Hold the mode
# Scan shift is on in shift mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchroniser during shift.
set_case_analysis 1 [get_ports test_mode]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source [file join [file dirname [info script]] lane_budgets.tcl]
foreach {interface direction ports func_latest func_earliest latest earliest reason} $lane_budgets {
    if {[string match *% $latest]} {
        set latest [expr {$period * [string trimright $latest %] / 100.0}]
    }
    set_${direction}_delay {*}$outside -min $earliest [get_ports $ports]
    set_${direction}_delay {*}$outside -max $latest [get_ports $ports]
}

# Bound the reset
# rst_n reaches every register's reset pin through the bypass and has no clock of its own, so it is
# bounded to one period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Removal is not timed on rst_n, because it is held high for the whole shift.
set_false_path -hold -from [get_ports rst_n]
