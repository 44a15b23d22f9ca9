#!/usr/bin/env bash
# Lane smoke test

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="${BUILD:-$root/build/lane_ctl/smoke}"
rtl="${RTL:-$root/rtl}"
seed="${SEED:-1}"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
tb=lane_smoke_tb
list="$build/$tb.f"
failures=0

mkdir -p "$build"

# Check the tools and the sources first
if ! command -v verilator >/dev/null 2>&1; then
  echo "run.sh: verilator is not on PATH"
  exit 1
fi
if [ ! -x "$root/tools/simulate.sh" ]; then
  echo "run.sh: the simulator hook tools/simulate.sh is missing"
  exit 1
fi
kit_files="RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $kit_files; do
  if [ ! -f "$kit/$file" ]; then
    echo "run.sh: kit model $kit/$file not found (is PDK_ROOT set?)"
    exit 1
  fi
done
sources="sram_2p_512x32 sram_1p_256x48 reciprocal inverse_sqrt complex_multiplier
         pivot_unit entry_unit factor_store diagonal_store result_unit
         clock_gate reset_sync tone_stage lane_schedule lane_command lane"
for unit in $sources; do
  if [ ! -f "$rtl/$unit.sv" ]; then
    echo "run.sh: $rtl/$unit.sv not found"
    exit 1
  fi
done

# Write the file list
# The kit models are read in their FUNCTIONAL form, because zero-delay flops
# never meet the setup and hold checks of the other form.
{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  for file in $kit_files; do
    echo "-v $kit/$file"
  done
  echo "$root/tb/models/sg13g2_slgcp_1.v"
  for unit in $sources; do
    echo "$rtl/$unit.sv"
  done
  echo "$here/$tb.sv"
} > "$list"

# Pass needs exit 0 and the testbench's own PASS line
judge() {
  local name=$1
  local status=$2
  local log=$3
  if [ "$status" -eq 0 ] && grep -q "^lane smoke: PASS" "$log" && ! grep -q "FAIL" "$log"; then
    echo "  pass: $name"
  else
    echo "  FAIL: $name (exit $status, log $log)"
    tail -n 15 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Run in the simulator
echo "run.sh: $tb in the simulator, seed $seed"
log="$build/$tb.sim.log"
timeout 600 "$root/tools/simulate.sh" "$list" "$tb" "$seed" > "$log" 2>&1
status=$?
grep "^lane smoke:" "$log" | sed 's/^/  /'
judge "$tb in the simulator" "$status" "$log"

# Run in Verilator
echo "run.sh: $tb in Verilator, seed $seed"
log="$build/$tb.verilator.log"
obj="$build/verilator"
rm -rf "$obj"
timeout 900 verilator --binary --timing --assert -j 2 -Wno-fatal \
  "$here/lint.vlt" -f "$list" --top-module "$tb" \
  --Mdir "$obj" -o "$tb" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  timeout 600 "$obj/$tb" "+verilator+seed+$seed" >> "$log" 2>&1
  status=$?
else
  echo "  build failed"
fi
grep "^lane smoke:" "$log" | sed 's/^/  /'
judge "$tb in Verilator" "$status" "$log"

if [ "$failures" -ne 0 ]; then
  echo "run.sh: $failures failures"
  exit 1
fi
echo "run.sh: the lane smoke test passes"
