#!/bin/bash
# Four-state check on broken lane netlists

set -u
cd "$(dirname "$0")/../.." || exit 1
netlist=${1:-build/lane/final/lane.v}
work=build/netsim/four_state_bad
mkdir -p "$work"
passed=0
failed=0

# Run the check on one netlist and keep its log
run_check() {
  local name=$1 file=$2
  WORK=$work/$name bash tests/four_state/run.sh lane "$file" > "$work/$name.log" 2>&1
}

# Show that one edit makes the check fail with the expected message
expect_fail() {
  local name=$1 message=$2
  shift 2
  echo "test: $name, edit: $*"
  if ! python3 tests/netlist_checks/make_bad_netlist.py "$work/good/lane.v" "$work/$name.v" "$@" > "$work/$name.edit.log"; then
    cat "$work/$name.edit.log"
    echo "test: FAIL, the edit could not be made"
    failed=$((failed + 1))
    return
  fi
  mkdir -p "$work/$name"
  run_check "$name" "$work/$name.v"
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "$message" "$work/$name.log" && tail -n 1 "$work/$name.log" | grep -q "FAIL"; then
    grep -E -m 1 "$message" "$work/$name.log" | sed 's/^/  /'
    echo "test: pass, the check exits $status on the broken netlist"
    passed=$((passed + 1))
  else
    tail -n 5 "$work/$name.log" | sed 's/^/  /'
    echo "test: FAIL, the check exits $status and does not report: $message"
    failed=$((failed + 1))
  fi
}

# Check that the original netlist passes
echo "test: original netlist $netlist"
mkdir -p "$work/good"
if ! run_check good "$netlist" || ! tail -n 1 "$work/good.log" | grep -q "PASS"; then
  tail -n 5 "$work/good.log" | sed 's/^/  /'
  echo "test: FAIL, the check does not pass on the original netlist"
  echo "0 passed, 1 failed"
  exit 1
fi
tail -n 1 "$work/good.log" | sed 's/^/  /'

# Leave the input of the cmd_ready port buffer floating
expect_fail floating_port "cmd_ready +FAIL" open-driver cmd_ready

# Take the asynchronous reset off the reset synchroniser, so that no register is ever reset
expect_fail reset_sync_unreset "sts_ready +FAIL" tie 'u_reset_sync/*' RESET_B "1'b1"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "four_state bad input: PASS" || echo "four_state bad input: FAIL"
[ $failed -eq 0 ]
