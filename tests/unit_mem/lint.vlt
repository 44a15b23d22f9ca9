`verilator_config

// kit models are read as they lie
lint_off -file "*/sg13g2_sram/verilog/*"

// reset also gates the assertions
lint_off -rule SYNCASYNCNET

// testbenches mix int arithmetic with port widths
lint_off -rule WIDTH -file "*tests/unit_mem/tb_*"
