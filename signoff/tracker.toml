# Tracker top-level sign-off
include = "signoff/tracker.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tracker/synth/tracker.v"
def = "build/tracker/final/tracker.def"
gds = "build/tracker/final/tracker.gds"

# Kit memories inside the lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Views of the routed lane; continuous integration points lane_views at the placed lane's
[vars]
lane_views = "build/lane/views_routed"

# Hardened lane partition
[[macro]]
name = "lane"
lef = "$lane_views/lane.lef"
gds = "build/lane/final/lane.gds"
lib = { slow = "$lane_views/lane_slow.lib", typical = "$lane_views/lane_typ.lib", fast = "$lane_views/lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tracker_shift.sdc"]

# Reset
# The lanes take rst_n at their own pins and release their registers through their own reset
# synchronisers, which the lane's sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n"]
reason = "each lane releases its registers through its own two-stage reset synchroniser, checked by the lane's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the top's two-stage reset synchroniser"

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

# Counter writes of release 1.3 that fall back to release 1.2's clear
# A malformed packet and a register write are both ingress beats, which the parser takes one a cycle,
# so only the register block's own test can put the two in one cycle.
[[fault]]
patch = "tests/faults/commit_clear_to_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reject_clear_to_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/malformed_clear_to_zero.patch"
command = "bash tests/faults/unit.sh"
says = "unit test: FAIL"

[power]
mode = "func"
workload = "test=workload"
