#!/bin/bash
# Unit tests of the lane datapath

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
seeds=${SEEDS:-"1 2"}
units=${UNITS:-"pivot_unit reciprocal inverse_sqrt entry_unit complex_multiplier"}
passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$build/logs" "$build/verilator"

# Record one run from its exit code and its closing line
record() {
  local label=$1
  local status=$2
  local log=$3
  local unit=$4
  if [ "$status" -eq 0 ] && grep -q "^$unit: PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS  $label: $(grep -m 1 "^$unit: PASS" "$log" | sed "s/^$unit: PASS, //")"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (exit $status, log $log)"
    grep -m 5 "ERROR\|Error\|FAIL" "$log" | sed 's/^/      /'
  fi
}

for unit in $units; do
  list=tests/unit/$unit.f
  bench=tb_$unit
  sources=$(grep -v '^tests/' "$list")

  # Lint the unit's own sources
  log=$build/logs/lint_$unit.log
  echo "lint  $unit"
  timeout 300 verilator --lint-only -Wall --top-module "$unit" $sources > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $unit lint"
  else
    failed=$((failed + 1))
    echo "FAIL  $unit lint (exit $status, log $log)"
    grep -m 5 "%Warning\|%Error" "$log" | sed 's/^/      /'
  fi

  # Run in the simulator
  for seed in $seeds; do
    log=$build/logs/sim_${unit}_$seed.log
    echo "run   $bench in the simulator, seed $seed"
    timeout 600 "$root/tools/simulate.sh" "$list" "$bench" "$seed" > "$log" 2>&1
    record "$bench simulator seed $seed" $? "$log" "$unit"
  done

  # Build once in Verilator, then run every seed
  log=$build/logs/verilator_build_$unit.log
  echo "build $bench in Verilator"
  timeout 600 verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal \
    --top-module "$bench" -Mdir "$build/verilator/$bench" -f "$list" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  $bench Verilator build (exit $status, log $log)"
    grep -m 5 "Error" "$log" | sed 's/^/      /'
    continue
  fi
  for seed in $seeds; do
    log=$build/logs/verilator_${unit}_$seed.log
    echo "run   $bench in Verilator, seed $seed"
    timeout 600 "$build/verilator/$bench/V$bench" +verilator+seed+"$seed" > "$log" 2>&1
    record "$bench Verilator seed $seed" $? "$log" "$unit"
  done
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
