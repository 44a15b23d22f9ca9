#!/bin/bash
# Pivot path units against release 1.0

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=tests/unit_compare
base=${BASE:-9fafaf1}
rtl=${RTL:-rtl}
build=${BUILD:-build/unit_compare}
units=${UNITS:-"reciprocal inverse_sqrt pivot_unit"}
full=${FULL:-0}
jobs=${JOBS:-2}
start=$SECONDS
passed=0
failed=0

cd "$root" || exit 1

# Stop before any run, with the closing line of a failed check
give_up() {
  echo "unit compare: FAIL, $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Take the release units out of git
command -v git > /dev/null || give_up "git is not on PATH, and the release units come from git"
commit=$(git rev-parse --verify --quiet "$base^{commit}") \
  || give_up "commit $base is not in this checkout (a shallow clone lacks it)"
release=$build/release_1_0
mkdir -p "$release" "$build/logs" "$build/verilator"
for unit in reciprocal inverse_sqrt pivot_unit; do
  git show "$commit:rtl/$unit.sv" > "$release/$unit.sv.new" 2> "$build/logs/git_$unit.log" \
    || give_up "rtl/$unit.sv cannot be read at $base ($(head -n 1 "$build/logs/git_$unit.log"))"

  # Rename the module and its instances, so that both versions link in one simulation
  sed -E 's/\b(reciprocal|inverse_sqrt|pivot_unit)( +#| +\(| +u_)/\1_r10\2/' "$release/$unit.sv.new" \
    > "$release/$unit.sv"
  rm "$release/$unit.sv.new"
  grep -q "^module ${unit}_r10\b" "$release/$unit.sv" || give_up "no module $unit in rtl/$unit.sv at $base"
done
echo "unit compare: release 1.0 units from $base ($commit) in $release, module names ending in _r10"
echo "unit compare: current units from $rtl"

# Stimulus of each run
# A full run sweeps every mantissa and diagonal, as the comparisons before the area recovery's
# commits did, and takes far longer. The pivot unit's four runs are those comparisons' own length.
if [ "$full" = 1 ]; then
  runs_reciprocal=("+seed=1 +stride=1 +resets=200000")
  runs_inverse_sqrt=("+seed=1 +diagonal_stride=1 +mantissa_stride=1")
else
  runs_reciprocal=("+seed=1 +stride=16 +resets=20000")
  runs_inverse_sqrt=("+seed=1 +diagonal_stride=64 +mantissa_stride=256")
fi
runs_pivot_unit=("+seed=1 +pivots=400000" "+seed=2 +pivots=400000" "+seed=3 +pivots=400000"
                 "+seed=4 +pivots=400000 +mixed_clears")

# Progress lines of the testbenches that are shown
progress="[0-9]+ (results|pivots), [0-9]+ errors"
if [ "$full" = 1 ]; then
  progress="$progress|up to"
fi

# Run one testbench, show its progress and record it from its exit code and closing line
run_bench() {
  local label=$1 log=$2 unit=$3 status began=$SECONDS
  shift 3
  echo "run   $label"

  # Keep the output line-buffered, since a testbench writes through a pipe here
  timeout 14400 stdbuf -oL "$@" 2>&1 | tee "$log" | grep --line-buffered -E "^$unit compare: .*($progress)" \
    | sed -u 's/^/      /'
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^$unit compare: PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS  $label: $(grep -m 1 "^$unit compare: PASS" "$log" | sed "s/^$unit compare: PASS, //"), $((SECONDS - began)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (exit $status, log $log)"
    grep -m 5 "ERROR\|%Error\|FAIL" "$log" | sed 's/^/      /'
  fi
}

for unit in $units; do
  bench=tb_${unit}_compare
  list=$build/$unit.f
  declare -n runs=runs_$unit

  # Write the file list, current sources first
  case $unit in
    reciprocal|inverse_sqrt) sources="$unit" ;;
    pivot_unit) sources="reciprocal inverse_sqrt pivot_unit" ;;
    *) give_up "unknown unit $unit" ;;
  esac
  {
    for source in $sources; do echo "$rtl/$source.sv"; done
    for source in $sources; do echo "$release/$source.sv"; done
    echo "$here/$bench.sv"
  } > "$list"

  # Run each stimulus in the simulator
  number=0
  for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    run_bench "$bench simulator, $plusargs" "$build/logs/sim_${unit}_$number.log" "$unit" \
      "$root/tools/simulate.sh" "$list" "$bench" "${seed:-1}" $plusargs
  done

  # Build once in Verilator, then run each stimulus
  log=$build/logs/verilator_build_$unit.log
  echo "build $bench in Verilator"
  timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal \
    --top-module "$bench" -Mdir "$build/verilator/$bench" -f "$list" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  $bench Verilator build (exit $status, log $log)"
    grep -m 5 "%Error" "$log" | sed 's/^/      /'
    unset -n runs
    continue
  fi
  number=0
  for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    run_bench "$bench Verilator, $plusargs" "$build/logs/verilator_${unit}_$number.log" "$unit" \
      "$build/verilator/$bench/V$bench" +verilator+seed+"${seed:-1}" $plusargs
  done
  unset -n runs
done

echo "unit compare: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "unit compare: FAIL"
  exit 1
fi
echo "unit compare: PASS"
