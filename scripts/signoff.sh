#!/bin/bash
# Sign-off of every level and the project's own checks

set -u
cd "$(dirname "$0")/.." || exit 1
threads=${THREADS:-8}

# Name the routed lane's views for every step
# Make exports the path that it found when it started, which in an empty build folder is the
# placeholder, because the views did not exist yet.
export TRACKER_LANE_VIEWS=build/lane/views_routed

logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
failures=()
open_steps=()

# Run one named step and keep going after a failure
step() {
  local name=$1
  shift
  local log=$logs/$(echo "$name" | tr ' ,:/' '____').log
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
    # Keep the misses that a check took as open from the pending list
    if grep -q ": OPEN " "$log"; then
      open_steps+=("$name: $(grep ': OPEN [a-z]' "$log" | tail -n 1 | sed 's/^[a-z_]*: OPEN //')")
    fi
  else
    local status=$?
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (exit $status, $((SECONDS - start)) s, log $log)"
  fi
  tail -n 3 "$log" | sed 's/^/      /'
}

# Apply the release bars when asked, or renew the recorded figures
release=()
if [ -n "${RELEASE:-}" ]; then
  release=(--release)
fi
if [ -n "${RECORD:-}" ]; then
  release+=(--record)
fi

# Accept only a signed-off verdict from the command
# OPEN (every miss pending) and FAIL both leave the level unsigned.
whole_run() {
  local config=$1
  local output
  output=$(mktemp)
  signoff run "$config" -j "$threads" ${release[@]+"${release[@]}"} | tee "$output"
  local verdict
  verdict=$(tail -n 1 "$output")
  rm -f "$output"
  [[ $verdict == "SIGNOFF PASS"* ]]
}

# Run the command on each level, one whole run at a time
step "sign-off of the lane" whole_run signoff/lane.toml
step "sign-off of the tracker" whole_run signoff/tracker.toml

# Run the project's own checks
step "flat timing" make --no-print-directory flat-timing THREADS="$threads"
step "lane scan shift" make --no-print-directory scan-shift-lane THREADS="$threads"
step "tracker scan shift" make --no-print-directory scan-shift-tracker THREADS="$threads"
step "lane four-state reset" make --no-print-directory four-state-lane THREADS="$threads"
step "tracker four-state reset" make --no-print-directory four-state-tracker THREADS="$threads"
step "lane final layout targets" make --no-print-directory lane-check-final THREADS="$threads"
step "tracker final layout targets" make --no-print-directory tracker-check-final THREADS="$threads"
step "lane spare cells" make --no-print-directory lane-check-spares THREADS="$threads"
step "tracker spare cells" make --no-print-directory tracker-check-spares THREADS="$threads"
step "tracker spares after release 1.3's counter fix" make --no-print-directory tracker-spare-trial THREADS="$threads"
step "lane final netlist equal to the RTL" make --no-print-directory lane-equiv-final THREADS="$threads"
step "lane and tracker ports against release 1.3" make --no-print-directory port-trace
step "reciprocal, inverse square root and pivot unit equal to release 1.0" make --no-print-directory unit-compare

# Show that each of those checks fails on a bad input
step "flat timing fails on bad inputs" bash tests/flat_timing/run.sh
step "scan shift fails on bad inputs" make --no-print-directory scan-shift-bad-input THREADS="$threads"
step "four-state reset fails on bad inputs" make --no-print-directory four-state-bad-input THREADS="$threads"
step "final layout check fails on bad inputs" bash tests/check_final/run.sh
step "spare check fails on bad inputs" bash tests/check_spares/run.sh
step "port trace fails on bad inputs" make --no-print-directory port-trace-bad-input
step "metal revision scripts fail on bad inputs" bash tests/eco/run.sh
step "unit comparison fails on bad inputs" make --no-print-directory unit-compare-bad-input

echo
for name in "${failures[@]}"; do
  echo "missed: $name"
done
for entry in "${open_steps[@]}"; do
  echo "open, listed in signoff/pending: $entry"
done
echo "$passed passed, $failed failed, ${#open_steps[@]} of the passed with listed misses"
[ "$failed" -eq 0 ]
