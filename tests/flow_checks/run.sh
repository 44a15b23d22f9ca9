#!/bin/bash
# Global placement checks on bad inputs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/tests/flow_checks
threads=${THREADS:-8}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Make the checkpoint that global placement reads
echo "test: power grid checkpoint of the lane"
if ! make -s --no-print-directory lane-pdn THREADS="$threads" > "$work/pdn.log" 2>&1; then
  echo "test: FAIL, the lane flow does not reach the power grid"
  tail -5 "$work/pdn.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Set up a case folder with its own copy of the checkpoint
prepare() {
  local case=$1
  mkdir -p "$work/$case/reports"
  cp build/lane/3_pdn.odb "$work/$case/3_pdn.odb"
}

# Run a script of the router on a case folder
run_script() {
  local case=$1 script=$2 sdc=$3
  shift 3
  env "$@" timeout 600 make -s --no-print-directory lane-script SCRIPT="$script" THREADS="$threads" \
    LANE="$work/$case" LANE_NETLIST=build/lane/synth/lane.v LANE_SDC="$sdc"
}

# Edit the case's checkpoint
edit() {
  local case=$1 what=$2
  if ! run_script "$case" tests/flow_checks/edit_layout.tcl flow/constraints/lane_func.sdc EDIT="$what" \
      > "$work/$case/edit.log" 2>&1; then
    echo "test: FAIL, the edit $what could not be made"
    tail -3 "$work/$case/edit.log"
    return 1
  fi
}

# Run global placement on a case and compare its end with the one expected
expect() {
  local case=$1 outcome=$2 pattern=$3 sdc=$4
  local log=$work/$case/global_place.log
  run_script "$case" flow/lane/global_place.tcl "$sdc" > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && [ -s "$work/$case/4_global_place.odb" ]; then
    echo "test: pass, $case placed and saved"
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$log" && [ ! -e "$work/$case/4_global_place.odb" ]; then
    echo "test: pass, $case stops the stage (exit $status): $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "test: FAIL, $case exits $status, expected to $outcome on '$pattern'"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Check the good input first, so that each bad one differs from it in one thing
echo "test: good input"
prepare good
expect good pass "" flow/constraints/lane_func.sdc

echo "test: constraint that matches nothing"
prepare unmatched
printf 'source %s\nset_false_path -from [get_ports no_such_port]\n' flow/constraints/lane_func.sdc > "$work/unmatched/lane.sdc"
expect unmatched fail "warnings, such as an object that matches nothing" "$work/unmatched/lane.sdc"

echo "test: unconstrained endpoints"
prepare unconstrained
cp flow/constraints/lane_func.sdc "$work/unconstrained/lane_func.sdc"
grep -v '^ *status ' flow/constraints/lane_budgets.tcl > "$work/unconstrained/lane_budgets.tcl"
expect unconstrained fail "global_place: unconstrained endpoints" "$work/unconstrained/lane_func.sdc"

for what in overlap off_grid; do
  echo "test: macro edit $what"
  prepare "$what"
  if edit "$what" "$what"; then
    expect "$what" fail "macro fault" flow/constraints/lane_func.sdc
  else
    failed=$((failed + 1))
  fi
done

echo "test: open supply pin"
prepare supply
if edit supply supply; then
  expect supply fail "supply pins unconnected" flow/constraints/lane_func.sdc
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
