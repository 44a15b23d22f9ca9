#!/bin/bash
# Scan shift check on broken lane netlists

set -u
cd "$(dirname "$0")/../.." || exit 1
netlist=${1:-build/lane/final/lane.v}
work=${WORK:-build/netsim/scan_shift_bad}
mkdir -p "$work"
passed=0
failed=0

# Run the check on one netlist and keep its log
run_check() {
  local name=$1 file=$2
  WORK=$work/$name bash tests/scan_shift/run.sh lane "$file" > "$work/$name.log" 2>&1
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
  if [ $status -ne 0 ] && grep -q "$message" "$work/$name.log" && tail -n 1 "$work/$name.log" | grep -q "FAIL"; then
    grep -m 1 "$message" "$work/$name.log" | sed 's/^/  /'
    echo "test: pass, the check exits $status on the broken netlist"
    passed=$((passed + 1))
  else
    tail -n 5 "$work/$name.log" | sed 's/^/  /'
    echo "test: FAIL, the check exits $status and does not report: $message"
    failed=$((failed + 1))
  fi
}

# Check that the original netlist passes, and pick a flop in the middle of chain 1
echo "test: original netlist $netlist"
mkdir -p "$work/good"
if ! run_check good "$netlist" || ! tail -n 1 "$work/good.log" | grep -q "PASS"; then
  tail -n 5 "$work/good.log" | sed 's/^/  /'
  echo "test: FAIL, the check does not pass on the original netlist"
  echo "0 passed, 1 failed"
  exit 1
fi
tail -n 1 "$work/good.log" | sed 's/^/  /'
flop=$(python3 -c 'import json, sys
chain = json.load(open(sys.argv[1]))["chains"][1]
print(chain["flops"][chain["length"] // 2])' "$work/good/chains.json") || { echo "0 passed, 1 failed"; exit 1; }
echo "test: broken flop $flop"

# Hold one flop in capture, which a trace of the netlist cannot see
expect_fail scan_enable_stuck "chain 1 FAIL" tie "$flop" SCE "1'b0"

# Cut the chain at the same flop
expect_fail chain_cut "chain 1 breaks after" tie "$flop" SCD "1'b0"

# Stitch a spare flop into the chain before the same flop, adding one if the netlist has none
expect_fail spare_on_chain "chain 1 passes spare flop" stitch-spare "$flop"

# Name the stitched spare in a used-spares list, and the trace takes it as part of the chain
spare=$(sed -n 's/^make_bad_netlist: \(\S*\) stitched in before .*/\1/p' "$work/spare_on_chain.edit.log")
echo "test: spare_used, $spare on chain 1 and named in the used-spares list"
echo "$spare" > "$work/spare_used.used_spares"
python3 tests/netlist_checks/scan_chains.py --top lane --chains 4 --used-spares "$work/spare_used.used_spares" \
  "$work/spare_on_chain.v" > "$work/spare_used.log" 2>&1
status=$?
if [ -n "$spare" ] && [ $status -eq 0 ] && grep -q "spare flops used by a fix, 1 of them on a chain" "$work/spare_used.log" \
    && tail -n 1 "$work/spare_used.log" | grep -q "PASS"; then
  grep -E "used by a fix|^scan_chains: chain 1 " "$work/spare_used.log" | sed 's/^/  /'
  echo "test: pass, the trace exits 0 with the used spare on chain 1"
  passed=$((passed + 1))
else
  tail -n 5 "$work/spare_used.log" | sed 's/^/  /'
  echo "test: FAIL, the trace exits $status and does not take $spare as a used spare on the chain"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "scan_shift bad input: PASS" || echo "scan_shift bad input: FAIL"
[ $failed -eq 0 ]
