#!/bin/bash
# Unit comparisons on altered units

set -u
cd "$(dirname "$0")/../.." || exit 1
work=${BUILD:-build/unit_compare/bad_input}
start=$SECONDS
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# Alter one unit in a copy of the current units, then show that every run of its comparison fails
# on a difference, not on a build error
expect_fail() {
  local case=$1 unit=$2 fault=$3 description=$4
  local scratch=$work/$case/rtl log=$work/$case.log status runs failing
  echo "test: $description"
  mkdir -p "$scratch"
  cp rtl/reciprocal.sv rtl/inverse_sqrt.sv rtl/pivot_unit.sv "$scratch/"

  # Apply the fault, and check that it took
  sed -i "$fault" "$scratch/$unit.sv"
  if cmp -s "rtl/$unit.sv" "$scratch/$unit.sv"; then
    echo "test: FAIL, $case: the fault was not applied to $unit.sv"
    failed=$((failed + 1))
    return
  fi
  diff "rtl/$unit.sv" "$scratch/$unit.sv" | grep '^[<>]' | sed 's/^/  /'

  RTL=$scratch BUILD=$work/$case UNITS=$unit bash tests/unit_compare/run.sh > "$log" 2>&1
  status=$?
  runs=$(ls "$work/$case/logs/"{sim,verilator}_"${unit}"_*.log 2> /dev/null | wc -l)
  failing=$(grep -l "ERROR cycle" "$work/$case/logs/"{sim,verilator}_"${unit}"_*.log 2> /dev/null \
    | xargs -r grep -l "^$unit compare: FAIL" | wc -l)
  if [ "$status" -ne 0 ] && [ "$runs" -gt 0 ] && [ "$failing" -eq "$runs" ]; then
    grep -h -m 1 "ERROR cycle" "$work/$case/logs/verilator_${unit}_1.log" | sed 's/^/  /'
    echo "test: pass, $case fails in $failing of $runs runs (exit $status)"
    passed=$((passed + 1))
  else
    tail -n 5 "$log" | sed 's/^/  /'
    echo "test: FAIL, $case exits $status with $failing of $runs runs failing on a difference"
    failed=$((failed + 1))
  fi
}

expect_fail reciprocal_start reciprocal \
  "s/remainder <= {~smallest_divisor, 23'd0};/remainder <= {1'b1, 23'd0};/" \
  "reciprocal starts every division as if the divisor were above 2^23"
expect_fail inverse_sqrt_pairs inverse_sqrt \
  "s/assign block_pairs\[LOOP\] = loop_radicand\[23:18\];/assign block_pairs[LOOP] = {loop_radicand[23:19], 1'b1};/" \
  "inverse square root sets the lowest radicand bit of its loop block"
expect_fail pivot_magnitude pivot_unit \
  "s/front_factor = signed'({1'b0, magnitude});/front_factor = signed'({1'b0, magnitude[27:1], 1'b1});/" \
  "pivot unit sets bit 0 of the magnitude in the alpha product"

# Name a commit that the checkout lacks
echo "test: release commit missing"
BASE=0000000000 BUILD=$work/no_commit UNITS=reciprocal bash tests/unit_compare/run.sh > "$work/no_commit.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^unit compare: FAIL, commit 0000000000 is not in this checkout" "$work/no_commit.log" \
    && [ ! -e "$work/no_commit/logs/sim_reciprocal_1.log" ]; then
  grep -m 1 "^unit compare: FAIL" "$work/no_commit.log" | sed 's/^/  /'
  echo "test: pass, no_commit fails before any run (exit $status)"
  passed=$((passed + 1))
else
  tail -n 5 "$work/no_commit.log" | sed 's/^/  /'
  echo "test: FAIL, no_commit exits $status without naming the missing commit"
  failed=$((failed + 1))
fi

echo "unit compare bad input: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "unit compare bad input: PASS" || echo "unit compare bad input: FAIL"
[ $failed -eq 0 ]
