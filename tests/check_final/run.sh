#!/bin/bash
# Final layout check on bad inputs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/targets/tests
mkdir -p "$work"
passed=0
failed=0
skipped=0

lane_def=${LANE_FINAL_DEF:-build/lane/final/lane.def}
tracker_def=${TRACKER_FINAL_DEF:-build/tracker/final/tracker.def}
# Fall back to the placed tracker, which has its grid but no signal wires yet.
if [ ! -s "$tracker_def" ] && [ -z "${TRACKER_FINAL_DEF:-}" ]; then
  tracker_def=build/tracker/detail_place.def
  echo "test: no routed tracker, the tracker cases read the placed $tracker_def"
fi
sram_lef=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
rm -f "$work"/*.log "$work"/*.def

# Run the check and keep its log
check() {
  local level=$1 def=$2 log=$3
  LEVEL=$level DEF=$def timeout 600 python3 scripts/check_final.py > "$log" 2>&1
}

# Make one edited copy, or report why not
edit() {
  local source=$1 target=$2
  shift 2
  if [ ! -s "$source" ]; then
    echo "test: FAIL, no layout at $source"
    return 1
  fi
  if ! python3 tests/check_final/make_bad_def.py "$source" "$target" "$@"; then
    echo "test: FAIL, the edit could not be made"
    return 1
  fi
}

# Show that the named item passes on BASE and fails after one edit
expect_fail() {
  local level=$1 base=$2 name=$3
  shift 3
  local slug=${name// /_}
  local case=$work/${level}_${slug}_$1
  echo "test: $level, $name, edit: $*"
  local good=$work/$(basename "$base" .def)_$level.log
  if [ ! -s "$good" ] && [ -s "$base" ]; then
    check "$level" "$base" "$good"
  fi
  if ! grep -Eq "check_final: PASS $name " "$good" 2> /dev/null; then
    echo "test: FAIL, the $name item does not pass on $base"
    grep -E "check_final: (FAIL|PASS) $name " "$good" 2> /dev/null || tail -3 "$good" 2> /dev/null
    failed=$((failed + 1))
    return
  fi
  if ! edit "$base" "$case.def" "$@"; then
    failed=$((failed + 1))
    return
  fi
  check "$level" "$case.def" "$case.log"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "check_final: FAIL $name " "$case.log"; then
    grep -E "check_final: FAIL $name " "$case.log"
    echo "test: pass, the check exits $status on the bad layout"
    passed=$((passed + 1))
  else
    echo "test: FAIL, the check exits $status and does not fail $name"
    grep -E "check_final: (PASS|FAIL) $name " "$case.log" || tail -3 "$case.log"
    failed=$((failed + 1))
  fi
  rm -f "$case.def"
}

# Show that an edit that the check must ignore leaves the item passing
expect_pass() {
  local level=$1 base=$2 name=$3
  shift 3
  local case=$work/${level}_${name// /_}_$1
  echo "test: $level, $name still passes, edit: $*"
  if ! edit "$base" "$case.def" "$@"; then
    failed=$((failed + 1))
    return
  fi
  check "$level" "$case.def" "$case.log"
  if grep -Eq "check_final: PASS $name " "$case.log"; then
    grep -E "check_final: PASS $name " "$case.log"
    echo "test: pass"
    passed=$((passed + 1))
  else
    echo "test: FAIL, $name does not pass"
    grep -E "check_final: (PASS|FAIL) $name " "$case.log" || tail -3 "$case.log"
    failed=$((failed + 1))
  fi
  rm -f "$case.def"
}

# Show that an input that cannot be read fails the check
# The read item must fail for the cause that the edit made, not for any other.
expect_unreadable() {
  local level=$1 def=$2 what=$3 cause=$4
  local log=$work/${level}_read_${what// /_}.log
  echo "test: $level, $what"
  check "$level" "$def" "$log"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "check_final: FAIL read " "$log" && grep -Fq "$cause" "$log"; then
    grep -E "check_final: FAIL read " "$log"
    echo "test: pass, the check exits $status and names the cause ($cause)"
    passed=$((passed + 1))
  else
    echo "test: FAIL, the check exits $status on $what without the cause ($cause)"
    tail -3 "$log"
    failed=$((failed + 1))
  fi
}

# Lane items
# About 8,000 fill cells of 14.5 um2 each lift the routed lane above 52%.
expect_fail lane "$lane_def" utilization master sg13g2_fill_8 sg13g2_a21o_2 8000
# The target holds both ways: 3,000 logic cells of about 11 um2 turned to fill take it below 51.5%.
expect_fail lane "$lane_def" utilization master sg13g2_a22oi_1 sg13g2_fill_2 3000
# Decap cells are left out like fill, so decap in place of fill leaves the logic area as it was.
expect_pass lane "$lane_def" utilization master sg13g2_fill_8 sg13g2_decap_8
expect_fail lane "$lane_def" "signal layers" wire-layer Metal4 TopMetal1
expect_fail lane "$lane_def" "signal routing" unroute
expect_fail lane "$lane_def" "supply layers" special-layer VDD Metal5 TopMetal2
expect_fail lane "$lane_def" "supply pins" pin-layer VSS TopMetal1 Metal5
expect_fail lane "$lane_def" "memory straps" unstrap 'u_factor_store.g_bank[0].u_bank.u_macro' "$sram_lef"

# Tracker items
expect_fail tracker "$tracker_def" orientation flip u_lane2
expect_fail tracker "$tracker_def" channels shift u_lane1 0 -20.14
expect_fail tracker "$tracker_def" outline die 2700 6773.76
expect_fail tracker "$tracker_def" "supply layers" stripe-x TopMetal1 1000
expect_fail tracker "$tracker_def" "die straps" shorten TopMetal2
expect_fail tracker "$tracker_def" "lane joins" unjoin TopMetal1

# The strip gap is shown on a copy whose cells all end 20 um west of the lanes.
strip_def=$work/tracker_strip_base.def
if edit "$tracker_def" "$strip_def" pull 259.6; then
  cell=$(awk '/^COMPONENTS/ { inside = 1; next } inside && $1 == "-" && $3 ~ /^sg13g2_/ && $3 !~ /fill|decap/ { print $2; exit }' "$strip_def")
  expect_fail tracker "$strip_def" "strip gap" place "${cell//\\/}" 268 3000
  # A cell in the port rows above lane 0 stands east of the strip by design.
  north=$(awk '/^DIEAREA/ { print $8 / 1000 - 30; exit }' "$strip_def")
  expect_pass tracker "$strip_def" "strip gap" place "${cell//\\/}" 1000 "$north"
else
  failed=$((failed + 1))
fi
rm -f "$strip_def"

if grep -q "^ *+ ROUTED Metal" "$tracker_def" 2> /dev/null; then
  expect_fail tracker "$tracker_def" "signal layers" wire-layer Metal4 TopMetal2
  expect_fail tracker "$tracker_def" "signal routing" unroute
else
  echo "test: skipped, the signal items of the tracker wait for its routed layout (the lane cases cover the same code)"
  skipped=$((skipped + 2))
fi

# Inputs that cannot be read
expect_unreadable lane "$work/missing.def" "a missing DEF" "no DEF at"
for case in "truncate 2:no END DESIGN" "garble:unknown net option THICKNESS" \
    "drop-section SPECIALNETS:missing sections: SPECIALNETS"; do
  edit_case=${case%%:*}
  cause=${case#*:}
  if edit "$tracker_def" "$work/tracker_read.def" $edit_case; then
    expect_unreadable tracker "$work/tracker_read.def" "$edit_case" "$cause"
  else
    failed=$((failed + 1))
  fi
  rm -f "$work/tracker_read.def"
done

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
