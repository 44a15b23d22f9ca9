# Tracker constraints, func mode

# Define the clock
set period 8.5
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
# Scan shift is off in func mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are in use in func mode, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the ingress
set ingress [get_ports {in_valid in_last in_data*}]
set_input_delay {*}$outside -min 0.0 $ingress
set_input_delay {*}$outside -max 4.25 $ingress
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]
set_output_delay {*}$outside -max 4.25 [get_ports in_ready]

# Budget the coefficient egress
set_output_delay {*}$outside -min 0.0 [get_ports coef_*]
set_output_delay {*}$outside -max 3.0 [get_ports coef_*]

# Budget the tone stream
set_input_delay {*}$outside -min 0.0 [get_ports tone_in*]
set_input_delay {*}$outside -max 3.8 [get_ports tone_in*]
set_output_delay {*}$outside -min 0.0 [get_ports tone_out*]
set_output_delay {*}$outside -max 3.4 [get_ports tone_out*]

# Budget the scan and test ports
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_input_delay {*}$outside -max [expr {$period / 2.0}] $scan_inputs
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$period / 2.0}] [get_ports scan_out*]

# Bound the reset
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max [expr {$period / 2.0}] [get_ports rst_n]
# rst_n asserts asynchronously and is released through a reset synchroniser in each partition, and
# the partitions may leave reset in different cycles. The bound of two periods keeps the assertion
# within half of the 4-cycle minimum reset at every synchroniser and the releases within three cycles.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n]
# Removal is not timed on rst_n, because the synchronisers absorb where its release lands.
set_false_path -hold -from [get_ports rst_n]
