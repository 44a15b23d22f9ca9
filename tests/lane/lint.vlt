`verilator_config

// kit models are read as they lie
lint_off -file "*/sg13g2_sram/verilog/*"

// reset also gates the assertions
lint_off -rule SYNCASYNCNET

// the testbench mixes int arithmetic with port widths
lint_off -rule WIDTH -file "*tests/lane/lane_smoke_tb.sv"

// the clock gate model holds its enable in a latch, as the cell does
lint_off -rule LATCH -file "*tb/models/sg13g2_slgcp_1.v"
