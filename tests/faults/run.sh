#!/bin/bash
# Fault patches against the testbench and the register unit test

set -u
cd "$(dirname "$0")/../.." || exit 1

work=${BUILD:-build/faults}
mkdir -p "$work"
unit_files="config_regs.sv skid_buffer.sv revision_field.sv sg13g2_tiehi.sv sg13g2_tielo.sv"

# Build and run the unit test on one RTL folder
unit_test() {
  local rtl=$1 out=$2
  local sources=()
  for file in $unit_files; do sources+=("$rtl/$file"); done
  if ! verilator --binary --timing -Wno-fatal --top config_regs_tb tests/faults/config_regs_tb.sv \
         "${sources[@]}" -Mdir "$out/unit_obj" > "$out/unit_build.log" 2>&1; then
    echo "unit test build failed (log $out/unit_build.log)"
    return 2
  fi
  "$out/unit_obj/Vconfig_regs_tb" > "$out/unit.log" 2>&1
  [ "$(grep -v '^- ' "$out/unit.log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/unit.log"
}

# Check the unit test on the RTL as it stands
echo "unit test on rtl/"
mkdir -p "$work/clean"
if ! unit_test rtl "$work/clean"; then
  echo "FAIL  the unit test fails without a fault (log $work/clean/unit.log)"
  exit 1
fi
echo "PASS  unit test on rtl/"

# Apply each patch to a copy of rtl/ and run both benches on it
patches=(tests/faults/*.patch)
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  scratch=$work/$name
  rm -rf "$scratch"
  mkdir -p "$scratch"
  cp -r rtl "$scratch/rtl"
  if ! patch -s -p1 -d "$scratch" < "$patch"; then
    echo "FAIL  $name does not apply"
    continue
  fi
  echo "running the testbench and the unit test on $name"
  ( RTL=$scratch/rtl BUILD=$scratch/bench bash tb/run.sh > "$scratch/bench.txt" 2>&1 ) &
  ( unit_test "$scratch/rtl" "$scratch"; echo $? > "$scratch/unit.status" ) &
done
wait

# Report which run caught each fault
caught=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  scratch=$work/$name
  bench_failed=$(grep '^FAIL ' "$scratch/bench.txt" | awk '{print $2}' | tr '\n' ' ')
  unit_status=$(cat "$scratch/unit.status" 2>/dev/null || echo 2)
  unit_failed=""
  [ "$unit_status" = 1 ] && unit_failed="unit test"
  if [ -n "$bench_failed" ] || [ -n "$unit_failed" ]; then
    caught=$((caught + 1))
    echo "CAUGHT    $name  testbench: ${bench_failed:-none}  unit: ${unit_failed:-passes}"
  else
    echo "SURVIVED  $name  (logs $scratch)"
  fi
done
echo "$caught of ${#patches[@]} faults caught"
[ "$caught" -eq "${#patches[@]}" ]
