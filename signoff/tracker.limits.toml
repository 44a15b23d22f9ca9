# Tracker top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# Scan shift on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Correction ingress, both directions
[[timing.port]]
name = ["in_valid", "in_last", "in_data*"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 4.25]

# Coefficient egress
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# Tone stream
[[timing.port]]
name = ["tone_in*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["tone_out*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# Scan ports, half of the period in either mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sweep throughput from the workload run
[[goal]]
figure = "bench_sweep_cycles"
max = 2304

# Outline at RTL freeze: four lanes, three channels, the strip, and rows for the tone port buffers
[[goal]]
figure = "die_area_um2"
max = 13300000
