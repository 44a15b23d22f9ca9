#!/usr/bin/env bash
# Memory unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/unit_mem"
seed="${SEED:-1}"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
testbenches="tb_factor_store tb_diagonal_store tb_result_unit"
failures=0

mkdir -p "$build"

# check the tools and the kit models first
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

# write one file list for each testbench
# The kit models are read in their FUNCTIONAL form. Their other form needs
# delayed copies of every pin from negative timing checks, and 1 unit of
# setup and hold that zero-delay flops never give.
write_list() {
  local tb=$1
  local list="$build/$tb.f"
  {
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    for file in $kit_files; do
      echo "-v $kit/$file"
    done
    echo "$root/rtl/sram_2p_512x32.sv"
    echo "$root/rtl/sram_1p_256x48.sv"
    echo "$root/rtl/factor_store.sv"
    echo "$root/rtl/diagonal_store.sv"
    echo "$root/rtl/result_unit.sv"
    echo "$here/$tb.sv"
  } > "$list"
}

# judge a run by its exit status and its PASS line
judge() {
  local name=$1
  local status=$2
  local log=$3
  if [ "$status" -eq 0 ] && grep -q "^PASS " "$log" && ! grep -q "FAIL" "$log"; then
    echo "  pass: $name"
  else
    echo "  FAIL: $name (exit $status, log $log)"
    tail -n 15 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

for tb in $testbenches; do
  write_list "$tb"

  echo "run.sh: $tb in the simulator, seed $seed"
  log="$build/$tb.sim.log"
  timeout 600 "$root/tools/simulate.sh" "$build/$tb.f" "$tb" "$seed" > "$log" 2>&1
  status=$?
  grep "^$tb:" "$log" | sed 's/^/  /'
  judge "$tb in the simulator" "$status" "$log"

  echo "run.sh: $tb in Verilator, seed $seed"
  log="$build/$tb.verilator.log"
  obj="$build/verilator/$tb"
  rm -rf "$obj"
  mkdir -p "$obj"
  timeout 900 verilator --binary --timing --assert -j 2 \
    "$here/lint.vlt" -f "$build/$tb.f" --top-module "$tb" \
    --Mdir "$obj" -o "$tb" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    timeout 600 "$obj/$tb" "+verilator+seed+$seed" >> "$log" 2>&1
    status=$?
  else
    echo "  build failed"
  fi
  grep "^$tb:" "$log" | sed 's/^/  /'
  judge "$tb in Verilator" "$status" "$log"
done

if [ "$failures" -ne 0 ]; then
  echo "run.sh: $failures failures"
  exit 1
fi
echo "run.sh: all memory unit tests pass"
