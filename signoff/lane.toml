# Lane partition sign-off
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/lane.v"
def = "build/lane/final/lane.def"
gds = "build/lane/final/lane.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane_shift.sdc"]

# Lane port budgets, shared by the four instances (flow/constraints/lane_budgets.tcl)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["tone_in*"]
modes = ["func"]
input_ns = [-0.2, 4.5]

[[timing.port]]
name = ["tone_out*"]
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["cmd_valid", "cmd_last", "cmd_data*", "res_ready", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cmd_ready", "res_valid", "res_addr*", "res_data*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [-0.2, 6.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["tone_in*"]
modes = ["shift"]
input_ns = [-0.2, 11.0]

[[timing.port]]
name = ["tone_out*"]
modes = ["shift"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [-0.2, 12.5]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the lane's two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser in scan shift, so the reset pin drives the flops directly"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
