#!/bin/bash
# Port traces of the base and new RTL

set -u
set -o pipefail
cd "$(dirname "$0")/../.." || exit 1
start=$SECONDS
root=$PWD
here=tests/port_trace

base=${BASE:-6e2701c}
rtl=${RTL:-rtl}
work=${WORK:-build/port_trace}
cache=${CACHE:-build/port_trace/cache}
seed=${SEED:-1}
period=${PERIOD_NS:-8.5}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
report=$work/report.txt
mkdir -p "$work" "$cache/obj"
: > "$report"

# Stop before any run, with the closing line of a failed check
give_up() {
  echo "port trace: $*" | tee -a "$report"
  echo "0 passed, 1 failed" | tee -a "$report"
  exit 1
}

# Take the test list from tb/run.sh, with any further test that design.json gives the testbench
bench_tests=$(sed -n 's/^tests=\${TESTS:-"\(.*\)"}$/\1/p' tb/run.sh)
[ -n "$bench_tests" ] || give_up "no test list in tb/run.sh"
design_tests=$(python3 -c 'import json; print(" ".join(word[6:] for word in json.load(open("design.json"))["bench"]["plusargs"] if word.startswith("+test=")))') \
  || give_up "design.json gives no bench plusargs"
for test in $design_tests; do
  [[ " $bench_tests " == *" $test "* ]] || bench_tests="$bench_tests $test"
done
tests=${TESTS:-$bench_tests}
echo "port trace: tests $(wc -w <<< "$tests") of the testbench and the lane smoke test"

# Take the base RTL out of git
commit=$(git rev-parse --verify --quiet "$base^{commit}") || give_up "$base names no commit"
base_rtl=$cache/base-${commit:0:12}/rtl
if [ ! -d "$base_rtl" ]; then
  rm -rf "$cache/part"
  mkdir -p "$cache/part"
  git archive "$commit" rtl | tar -x -C "$cache/part" || give_up "git archive of rtl at $commit failed"
  rm -rf "$(dirname "$base_rtl")"
  mv "$cache/part" "$(dirname "$base_rtl")"
fi

# Choose the table of expected differences by the base
# Release 1.3 (6e2701c) is the base, with no table, so every run must be equal. Release 1.2 has the
# ports of release 1.0, as its own port trace showed, so both take the table of release 1.3's changes.
expected=
case $commit in
  f174f6f*|9fafaf1*) expected=$here/expected_1.2.tsv ;;
esac
[ -n "${EXPECTED+set}" ] && expected=${EXPECTED#none}
if [ -n "$expected" ]; then
  [ -f "$expected" ] || give_up "no table $expected"
  for name in $(grep -v '^#' "$expected" | cut -f 1 | sort -u); do
    [ "$name" = run ] || [ "$name" = lane_smoke ] || [[ " $bench_tests " == *" $name "* ]] \
      || give_up "$expected names $name, which is no test of the testbench"
  done
  echo "port trace: expected differences from $expected, in" \
    $(grep -v '^#' "$expected" | cut -f 1 | grep -vx run | sort -u)
else
  echo "port trace: no table of expected differences, so every run must be equal"
fi

base_count=$(ls "$base_rtl"/*.sv 2> /dev/null | wc -l)
new_count=$(ls "$rtl"/*.sv 2> /dev/null | wc -l)
[ "$base_count" -gt 0 ] || give_up "no RTL in $base_rtl"
[ "$new_count" -gt 0 ] || give_up "no RTL in $rtl"
changed=$(diff -rq "$base_rtl" "$rtl" | wc -l)
echo "port trace: base RTL $base ($commit), $base_count files, taken to $base_rtl"
echo "port trace: new RTL $rtl, $new_count files, $changed of them differ from the base"

# Write the file lists
# The bench list is tb/run.sh's and the lane list is tests/lane/run.sh's, each with the monitors at the end.
kit_files="RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v"
lane_sources="sram_2p_512x32 sram_1p_256x48 reciprocal inverse_sqrt complex_multiplier
              pivot_unit entry_unit factor_store diagonal_store result_unit
              clock_gate reset_sync tone_stage lane_schedule lane_command lane"

write_lists() {
  local side=$1 source=$2
  local source_path
  source_path=$(cd "$source" && pwd)
  mkdir -p "$work/$side"
  {
    echo tb/tracker_ref_pkg.sv
    echo tb/models/sg13g2_slgcp_1.v
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    ls "$source"/*.sv
    echo tb/tracker_tb.sv
    echo "$here/lane_monitor.sv"
    echo "$here/tracker_monitor.sv"
  } > "$work/$side/bench.f"
  {
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    for file in $kit_files; do
      echo "-v $sram/$file"
    done
    echo "$root/tb/models/sg13g2_slgcp_1.v"
    for unit in $lane_sources; do
      echo "$source_path/$unit.sv"
    done
    echo "$root/tests/lane/lane_smoke_tb.sv"
    echo "$root/$here/lane_monitor.sv"
  } > "$work/$side/lane.f"
}

write_lists base "$base_rtl"
write_lists new "$rtl"

# Name each build by Verilator's version, its options and the contents of every file that it reads
# The thread count is left out, since it does not change the model.
bench_options="--binary --timing -Wno-fatal --top tracker_tb"
lane_options="--binary --timing --assert -Wno-fatal tests/lane/lint.vlt --top-module lane_smoke_tb -o lane_smoke_tb"
bench_binary=Vtracker_tb
lane_binary=lane_smoke_tb

build_key() {
  local list=$1 options=$2
  {
    verilator --version
    echo "$options"
    cat "$list"
    for word in $options; do
      [ -f "$word" ] && cat "$word"
    done
    sed -e '/^[-+]/{/^-v /!d}' -e 's/^-v //' "$list" | xargs cat
  } | sha256sum | cut -c 1-16
}

declare -A objects queued
pending=()
for kind in bench lane; do
  for side in base new; do
    options_name=${kind}_options
    key=$(build_key "$work/$side/$kind.f" "${!options_name}")
    objects[$side.$kind]=$cache/obj/$kind-$key
    if [ -f "$cache/obj/$kind-$key/key" ]; then
      echo "port trace: $side $kind build $key is up to date"
    elif [ -z "${queued[$kind-$key]:-}" ]; then
      queued[$kind-$key]=1
      pending+=("$kind-$key:$side")
    fi
  done
done

# Build, two at a time on two threads each, or one on four
build_one() {
  local name=$1 side=$2 threads=$3
  local kind=${name%%-*}
  local obj=$cache/obj/$name
  local log=$work/$side/$kind.build.log
  local options_name=${kind}_options
  local begin=$SECONDS
  echo "port trace: building $side $kind ($name) on $threads threads"
  rm -rf "$obj"
  if ! verilator ${!options_name} -j "$threads" -f "$work/$side/$kind.f" -Mdir "$obj" > "$log" 2>&1; then
    echo "port trace: $side $kind build failed after $((SECONDS - begin)) s, log $log"
    tail -n 20 "$log" | sed 's/^/  /'
    return 1
  fi

  # Refuse a monitor that Verilator warns about, since a port of another width is only a warning here
  if grep -E '^%Warning[^:]*: [^ ]*port_trace/[a-z_]+_monitor\.sv' "$log"; then
    echo "port trace: $side $kind build warns on a monitor, log $log"
    return 1
  fi

  # Keep only the binary, which is all that a later run needs
  local binary_name=${kind}_binary
  find "$obj" -type f ! -name "${!binary_name}" -delete
  echo "${name#*-}" > "$obj/key"
  echo "port trace: built $side $kind in $((SECONDS - begin)) s"
}

build_start=$SECONDS
threads=2
[ ${#pending[@]} -eq 1 ] && threads=4
for item in "${pending[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  build_one "${item%%:*}" "${item#*:}" "$threads" &
done
wait
build_time=$((SECONDS - build_start))
for name in "${!objects[@]}"; do
  [ -f "${objects[$name]}/key" ] || give_up "no $name build, see the build logs in $work"
done
echo "port trace: builds took $build_time s"

# Judge a bench run as tb/run.sh does
bench_verdict() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  echo "did not pass (exit $status, $(grep -m 1 'BENCH FAIL' "$log" || echo "last line: $last"), log $log)"
  return 1
}

# Judge the lane smoke test as tests/lane/run.sh does
lane_verdict() {
  local log=$1 status=$2
  if [ "$status" -eq 0 ] && grep -q "^lane smoke: PASS" "$log" && ! grep -q "FAIL" "$log"; then
    return 0
  fi
  echo "did not pass (exit $status, log $log)"
  return 1
}

# Read the cycles that each testbench counted, which every trace must hold
# The smoke test counts with a register, so its PASS line is one edge behind the trace.
bench_cycles() {
  sed -n 's/^SUMMARY .* cycles \([0-9]*\),.*/\1/p' "$1" | tail -n 1
}

lane_cycles() {
  local count
  count=$(sed -n 's/^lane smoke: PASS (\([0-9]*\) cycles.*/\1/p' "$1" | tail -n 1)
  [ -n "$count" ] && echo $((count + 1))
}

# Run one test on both RTLs side by side, then compare their traces
passed=0
failed=0
summary=$work/runs.tsv
: > "$summary"
run_start=$SECONDS

run_side() {
  local side=$1 name=$2 kind=$3
  shift 3
  local folder=$work/$side/runs/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  local binary_name=${kind}_binary limit=120
  [ "$kind" = lane ] && limit=600
  timeout $limit "${objects[$side.$kind]}/${!binary_name}" "$@" +port_trace="$folder" > "$folder.log" 2>&1
  echo $? > "$folder.status"
}

run_pair() {
  local name=$1 kind=$2 instances=$3
  shift 3
  local side folder
  for side in base new; do
    run_side "$side" "$name" "$kind" "$@" &
  done
  wait

  # The base testbench may fail where the RTL changed, which compare.py holds to the table
  local verdicts=() notes=() options=() problem count
  for side in base new; do
    folder=$work/$side/runs/$name
    if ! problem=$(${kind}_verdict "$folder.log" "$(cat "$folder.status")"); then
      if [ $side = base ]; then
        notes+=("base testbench $problem")
        options+=(--base-failed)
      else
        verdicts+=("new testbench $problem")
      fi
    fi
    count=$(${kind}_cycles "$folder.log")
    [ -n "$count" ] && options+=("--$side-cycles" "$count")
  done
  [ -n "$expected" ] && options+=(--expected "$expected")
  local result
  result=$(python3 "$here/compare.py" --base "$work/base/runs/$name" --new "$work/new/runs/$name" \
             --instances "$instances" --run "$name" --summary "$summary" "${options[@]}" 2>&1)
  local status=$?
  local verdict=PASS
  if [ $status -eq 0 ] && [ ${#verdicts[@]} -eq 0 ]; then
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%s  %-11s %s\n' $verdict "$name" "$(head -n 1 <<< "$result")" | tee -a "$report"
  {
    tail -n +2 <<< "$result"
    for problem in "${verdicts[@]}" "${notes[@]}"; do
      echo "$problem"
    done
  } | sed 's/^/      /' | tee -a "$report"
}

# Let a failing run go on past its first failed check, which would otherwise end it at once
# The testbench still stops itself after 20 failed checks.
echo "port trace: running the tests, base and new side by side"
for test in $tests; do
  run_pair "$test" bench \
    tracker_tb.dut,tracker_tb.dut.u_lane0,tracker_tb.dut.u_lane1,tracker_tb.dut.u_lane2,tracker_tb.dut.u_lane3 \
    +test="$test" +seed="$seed" +period_ns="$period" +verilator+error+limit+1000
done
run_pair lane_smoke lane lane_smoke_tb.dut +verilator+seed+"$seed"
run_time=$((SECONDS - run_start))

# Give the run table
{
  echo
  printf '%-11s %-10s %8s  %-7s %-22s %-9s %s\n' Run Result Compared First Instance Ports Explanation
  awk -F '\t' '{ printf "%-11s %-10s %8s  %-7s %-22s %-9s %s\n", $1, $2, $3, $4, $5, $6, $7 }' "$summary"
  echo
} | tee -a "$report"

# Close with the times and the count
echo "port trace: base $base, new $rtl, builds $build_time s, runs $run_time s, wall time $((SECONDS - start)) s" \
  | tee -a "$report"
echo "$passed passed, $failed failed" | tee -a "$report"
[ $failed -eq 0 ]
