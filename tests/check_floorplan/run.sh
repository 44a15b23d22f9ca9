#!/bin/bash
# Floorplan check on bad inputs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/tests/check_floorplan
mkdir -p "$work"
threads=${THREADS:-4}
passed=0
failed=0

# Run the check and keep its log
check() {
  local level=$1 def=$2 log=$3
  STAGE=${stage:-placed} LEVEL=$level DEF=$def timeout 900 openroad -no_init -no_splash -threads "$threads" -exit \
    scripts/check_floorplan.tcl > "$log" 2>&1
}

# Show that one edit makes exactly the named check fail
expect_fail() {
  local level=$1 def=$2 name=$3
  shift 3
  local case=$work/${level}${stage:+_$stage}_$name
  echo "test: $level${stage:+ after $stage placement}, $name, edit: $*"
  if [ ! -s "$def" ]; then
    echo "test: FAIL, no placed $level layout at $def"
    failed=$((failed + 1))
    return
  fi
  local good=$work/${level}${stage:+_$stage}_good.log
  if [ ! -s "$good" ]; then
    check "$level" "$def" "$good"
  fi
  if ! grep -Eq "check_floorplan: PASS +$name " "$good"; then
    echo "test: FAIL, the $name check does not pass on the original layout"
    grep -E "check_floorplan: (FAIL|PASS) +$name " "$good" || tail -3 "$good"
    failed=$((failed + 1))
    return
  fi
  if ! python3 tests/check_floorplan/make_bad_def.py "$def" "$case.def" "$@"; then
    echo "test: FAIL, the edit could not be made"
    failed=$((failed + 1))
    return
  fi
  check "$level" "$case.def" "$case.log"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "check_floorplan: FAIL +$name " "$case.log"; then
    grep -E "check_floorplan: FAIL +$name " "$case.log"
    echo "test: pass, the check exits $status on the bad layout"
    passed=$((passed + 1))
  else
    echo "test: FAIL, the check exits $status and does not fail $name"
    tail -3 "$case.log"
    failed=$((failed + 1))
  fi
}

lane_def=${LANE_DEF:-build/lane/6_detail_place.def}
lane_global_def=${LANE_GLOBAL_DEF:-build/lane/4_global_place.def}
tracker_def=${TRACKER_DEF:-build/tracker/detail_place.def}
rm -f "$work"/*_good.log

# Name chain 0's first flop as the check gives it on the original layout
first_flop() {
  local name
  name=$(sed -n 's/^check_floorplan: chain 0, [0-9]* flops from \([^ ]*\) at .*/\1/p' "$work/${1}_good.log" | tr -d '\\')
  echo "${name:-no chain 0 in the log of the original $1 layout}"
}

expect_fail lane "$lane_def" orientation flip 'u_factor_store.g_bank[0].u_bank.u_macro'
expect_fail lane "$lane_def" keep-outs move _ -60 -400
expect_fail lane "$lane_def" scan-ends move "$(first_flop lane)" 400 -300
stage=global expect_fail lane "$lane_global_def" keep-outs unblock 0 0
expect_fail tracker "$tracker_def" orientation flip u_lane2
expect_fail tracker "$tracker_def" keep-outs move u_distributor.u_slice0. 20 200
expect_fail tracker "$tracker_def" scan-ends move "$(first_flop tracker)" 20 4500

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
