#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/ci
results=build/ci/results
rm -f "$results"
start=$SECONDS

# Run one named step with a time limit and add its result line
step() {
  local name=$1
  local limit=$2
  shift 2
  local log=build/ci/$(echo "$name" | tr ' ,:/' '____').log
  local begin=$SECONDS
  echo "=== $name"
  if timeout "$limit" "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - begin)) s)" | tee -a "$results"
  else
    local status=$?
    local line="FAIL  $name (exit $status, $((SECONDS - begin)) s, log $log)"
    echo "$line" >> "$results"
    printf '%s\n%s\n' "$line" "$(tail -n 25 "$log" | sed 's/^/      /')"
  fi
}

# Tools that the checks need
for tool in python3 verilator openroad signoff make yosys; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done
make --no-print-directory tool-check || { echo "0 passed, 1 failed"; exit 1; }

# The checks run in three streams side by side. Every make call on build/lane and build/tracker
# must use the same THREADS, because the stage stamps hold it and another value rebuilds the flow.
threads=${THREADS:-8}
signoff_cores=6

# Lane and tracker flow with their checks, then the lane's sign-off
# The lane's sign-off follows the flow in this stream, so that it takes the flow's cores once they are free.
flow_stream() {
  step "lane flow through global placement" 3600 make lane-global-place THREADS="$threads"
  step "lane equivalence after global placement" 2400 make lane-equiv THREADS="$threads"
  step "lane early sign-off" 1800 bash scripts/signoff_step.sh build/ci/early_lane \
    signoff/lane.toml --early build/lane/5_scan_stitch.def --out build/signoff/ci_lane_early -j "$threads"
  step "lane placement and views" 1800 make lane-place lane-views THREADS="$threads"
  step "tracker synthesis and placement" 1800 make tracker-place TRACKER_LANE_VIEWS=build/lane/views THREADS="$threads"
  step "tracker early sign-off" 1800 bash scripts/signoff_step.sh build/ci/early_tracker \
    signoff/tracker.toml -D lane_views=build/lane/views --early build/tracker/synth/tracker.v \
    --out build/signoff/ci_tracker_early -j "$threads"

  step "lane floorplan check" 900 make lane-check-floorplan THREADS="$threads"
  step "tracker floorplan check" 900 make tracker-check-floorplan TRACKER_LANE_VIEWS=build/lane/views THREADS="$threads"
  step "floorplan check fails on bad input" 1200 env TRACKER_LANE_VIEWS=build/lane/views THREADS="$threads" \
    bash tests/check_floorplan/run.sh
  step "flow checks fail on bad inputs" 1800 env THREADS="$threads" bash tests/flow_checks/run.sh

  step "lane sign-off lock, design, bench, coverage, mutants" 3600 bash scripts/signoff_step.sh build/ci/so_lane \
    signoff/lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane -j "$threads"
  step "top unit tests" 900 bash tests/unit_top/run.sh
}

# Tracker sign-off and the short tests
signoff_stream() {
  step "tracker sign-off lock, design, bench, coverage, mutants, faults" 3600 bash scripts/signoff_step.sh build/ci/so_tracker \
    signoff/tracker.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_tracker -j "$signoff_cores"
  step "memory unit tests" 1200 bash tests/unit_mem/run.sh
  step "model self-test" 900 python3 model/tracker_model.py --selftest
  step "metal revision scripts fail on bad inputs" 600 bash tests/eco/run.sh
}

# Testbench and unit tests, each mostly on one core
test_stream() {
  step "testbench" 1800 bash tb/run.sh
  step "datapath unit tests" 1200 bash tests/unit/run.sh
  step "lane smoke test" 900 bash tests/lane/run.sh
}

flow_stream & flow=$!
signoff_stream & signoff=$!
test_stream & tests=$!
trap 'kill $flow $signoff $tests 2> /dev/null; exit 130' INT TERM

# Every step of the streams gives a result line, unless its stream was stopped
for pid in $flow $signoff $tests; do
  wait "$pid"
done
steps=$(declare -f flow_stream signoff_stream test_stream | grep -c '^ *step ')

echo
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
grep '^FAIL' "$results" | sed 's/^FAIL  /missed: /; s/ (exit.*//'
if [ $((passed + failed)) -lt "$steps" ]; then
  echo "missed: $((steps - passed - failed)) steps gave no result"
  failed=$((steps - passed))
fi
echo "ci took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
