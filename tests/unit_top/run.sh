#!/bin/bash
# Unit tests of the top level

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit_top}
rtl=$root/rtl
bench_dir=$root/tests/unit_top
seeds=${SEEDS:-"1 2 3"}
passed=0
failed=0

mkdir -p "$build/logs" "$build/verilator"

# List the sources of each testbench
files_of() {
  case "$1" in
    tb_skid_buffer)
      echo "$rtl/skid_buffer.sv $bench_dir/tb_skid_buffer.sv"
      ;;
    tb_ingress_parser)
      echo "$rtl/ingress_parser.sv $bench_dir/tb_ingress_parser.sv"
      ;;
    tb_egress_merge)
      echo "$rtl/skid_buffer.sv $rtl/egress_merge.sv $bench_dir/tb_egress_merge.sv"
      ;;
    tb_lane_distributor)
      echo "$rtl/skid_buffer.sv $rtl/lane_distributor.sv $bench_dir/tb_lane_distributor.sv"
      ;;
    tb_config_regs)
      echo "$rtl/sg13g2_tiehi.sv $rtl/sg13g2_tielo.sv $rtl/skid_buffer.sv $rtl/revision_field.sv"
      echo "$rtl/config_regs.sv $bench_dir/tb_config_regs.sv"
      ;;
  esac
}

# Record one run from its exit code and its closing line
record() {
  local label=$1
  local status=$2
  local log=$3
  local bench=$4
  if [ "$status" -eq 0 ] && grep -q "^$bench PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS  $label"
  else
    failed=$((failed + 1))
    echo "FAIL  $label (exit $status, log $log)"
    grep -m 5 "ERROR\|Error\|FAIL" "$log" | sed 's/^/      /'
  fi
}

for bench in tb_skid_buffer tb_ingress_parser tb_egress_merge tb_lane_distributor tb_config_regs; do
  list=$build/$bench.f
  for file in $(files_of "$bench"); do
    echo "$file"
  done > "$list"

  # Run in the simulator
  for seed in $seeds; do
    log=$build/logs/sim_${bench}_$seed.log
    echo "run   $bench in the simulator, seed $seed"
    timeout 600 "$root/tools/simulate.sh" "$list" "$bench" "$seed" > "$log" 2>&1
    record "$bench simulator seed $seed" $? "$log" "$bench"
  done

  # Build once in Verilator, then run every seed
  log=$build/logs/verilator_build_$bench.log
  echo "build $bench in Verilator"
  timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 \
    --top-module "$bench" -Mdir "$build/verilator/$bench" \
    $(files_of "$bench") > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL  $bench Verilator build (exit $status, log $log)"
    grep -m 5 "Error" "$log" | sed 's/^/      /'
    continue
  fi
  for seed in $seeds; do
    log=$build/logs/verilator_${bench}_$seed.log
    echo "run   $bench in Verilator, seed $seed"
    timeout 600 "$build/verilator/$bench/V$bench" +verilator+seed+"$seed" > "$log" 2>&1
    record "$bench Verilator seed $seed" $? "$log" "$bench"
  done
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
