#!/bin/bash
# Build the tracker testbench once and run every test

set -u
cd "$(dirname "$0")/.." || exit 1

build=${BUILD:-build/bench}
rtl=${RTL:-rtl}
seed=${SEED:-1}
period=${PERIOD_NS:-8.5}
tests=${TESTS:-"workload reject complex same_group registers reset_mid reset_min malformed egress tone vectors initialize"}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/logs"

# Write the file list
{
  echo tb/tracker_ref_pkg.sv
  echo tb/models/sg13g2_slgcp_1.v
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  ls "$rtl"/*.sv
  echo tb/tracker_tb.sv
} > "$build/files.f"

# Build
echo "building the testbench in $build/obj"
if ! verilator --binary --timing -j 3 -Wno-fatal --top tracker_tb -f "$build/files.f" \
       -Mdir "$build/obj" > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "0 passed, 12 failed"
  exit 1
fi

# Run
passed=0
failed=0
start=$SECONDS
for test in $tests; do
  log=$build/logs/$test.log
  timeout 120 "$build/obj/Vtracker_tb" +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    echo "PASS  $test  $figure"
  else
    failed=$((failed + 1))
    echo "FAIL  $test  $(grep -m 1 'BENCH FAIL' "$log")  (log $log)"
  fi
done
echo "runs took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
