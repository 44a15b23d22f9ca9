#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step with a time limit
step() {
  local name=$1
  local limit=$2
  shift 2
  local log=build/ci/$(echo "$name" | tr ' ,:/' '____').log
  local start=$SECONDS
  echo "=== $name"
  if timeout "$limit" "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    local status=$?
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (exit $status, $((SECONDS - start)) s, log $log)"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# Tools that the checks need
for tool in python3 verilator openroad signoff make yosys; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done
make --no-print-directory tool-check || { echo "0 passed, 1 failed"; exit 1; }

# Model and unit tests
step "model self-test" 900 python3 model/tracker_model.py --selftest
step "datapath unit tests" 1200 bash tests/unit/run.sh
step "memory unit tests" 1200 bash tests/unit_mem/run.sh
step "top unit tests" 900 bash tests/unit_top/run.sh
step "lane smoke test" 900 bash tests/lane/run.sh

# Testbench and its sign-off checks at both levels
step "testbench" 1800 bash tb/run.sh
step "lane sign-off lock, design, bench, coverage, mutants" 3600 bash scripts/signoff_step.sh build/ci/so_lane \
  signoff/lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane
step "tracker sign-off lock, design, bench, coverage, mutants, faults" 3600 bash scripts/signoff_step.sh build/ci/so_tracker \
  signoff/tracker.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_tracker

# Lane flow through global placement, its equivalence and early sign-off
step "lane flow through global placement" 3600 make lane-global-place
step "lane equivalence after global placement" 2400 make lane-equiv
step "lane early sign-off" 1800 bash scripts/signoff_step.sh build/ci/early_lane \
  signoff/lane.toml --early build/lane/5_scan_stitch.def --out build/signoff/ci_lane_early
step "lane placement and views" 1800 make lane-place lane-views
step "tracker synthesis and placement" 1800 make tracker-place TRACKER_LANE_VIEWS=build/lane/views
step "tracker early sign-off" 1800 bash scripts/signoff_step.sh build/ci/early_tracker \
  signoff/tracker.toml -D lane_views=build/lane/views --early build/tracker/synth/tracker.v --out build/signoff/ci_tracker_early

# Floorplan and scan targets, and the check's own bad input
step "lane floorplan check" 900 make lane-check-floorplan
step "tracker floorplan check" 900 make tracker-check-floorplan TRACKER_LANE_VIEWS=build/lane/views
step "floorplan check fails on bad input" 1200 env TRACKER_LANE_VIEWS=build/lane/views bash tests/check_floorplan/run.sh
step "flow checks fail on bad inputs" 1800 bash tests/flow_checks/run.sh
step "metal revision scripts fail on bad inputs" 600 bash tests/eco/run.sh

echo
for name in "${failures[@]}"; do
  echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
