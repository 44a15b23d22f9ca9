#!/bin/bash
# Control outputs of a netlist after reset, from an unknown start

set -u
cd "$(dirname "$0")/../.." || exit 1
check=four_state
level=${1:-}
usage="usage: $0 lane LANE.v | tracker TRACKER.v LANE.v"
case "$level" in
  lane) cycles=${CYCLES:-1000}; [ $# -eq 2 ] || { echo "$usage"; exit 2; } ;;
  tracker) cycles=${CYCLES:-2500}; [ $# -eq 3 ] || { echo "$usage"; exit 2; } ;;
  *) echo "$usage"; exit 2 ;;
esac
shift
work=${WORK:-build/netsim/four_state_$level}
seed=${SEED:-1}
limit=${TIME_LIMIT:-1500}
mkdir -p "$work"
source tests/netlist_checks/common.sh
start=$SECONDS

check_tools
copy_netlists "$@"
make_models

# Run from X, with no random start
write_file_list "$work/files.f" tests/four_state/four_state_tb.sv "${copies[@]}"
echo "$check: simulating $level for $cycles cycles after reset, log $work/sim.log"
timeout "$limit" "$simulator" "$work/files.f" four_state_tb "$seed" "+cycles=$cycles" > "$work/sim.log" 2>&1
status=$?
grep "four_state: " "$work/sim.log" | sed 's/^/  /'
echo "$check: simulation exit $status after $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "the simulation timed out after $limit s"
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log" | sed 's/^/  /'; fail "the simulation exits $status"; }
grep -q "^four_state: PASS" "$work/sim.log" || fail "the testbench gives no PASS line"
grep -q "FAIL" "$work/sim.log" && fail "the testbench reports a failure"
echo "$check: PASS $level, no control output unknown in $cycles cycles after reset ($((SECONDS - start)) s)"
