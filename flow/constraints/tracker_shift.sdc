# Tracker constraints, shift mode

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold the mode
# Scan shift is on in shift mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronisers during shift.
set_case_analysis 1 [get_ports test_mode]

# Budget the ports against the mean clock arrival, every port half a period away
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {in_valid in_last in_data* tone_in* scan_in* scan_en test_mode rst_n}]
set outputs [get_ports {in_ready coef_* tone_out* scan_out*}]
set_input_delay {*}$outside -min 0.0 $inputs
set_input_delay {*}$outside -max [expr {$period / 2.0}] $inputs
set_output_delay {*}$outside -min 0.0 $outputs
set_output_delay {*}$outside -max [expr {$period / 2.0}] $outputs

# Bound the reset
# rst_n reaches every register's reset pin through the bypass and has no clock of its own, so it is
# bounded to one period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Removal is not timed on rst_n, because it is held high for the whole shift.
set_false_path -hold -from [get_ports rst_n]
