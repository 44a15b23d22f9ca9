#!/bin/bash
# Register unit test on the RTL of the checkout

set -u
cd "$(dirname "$0")/../.." || exit 1
work=${BUILD:-build/faults/unit}
rtl=${RTL:-rtl}
mkdir -p "$work"

# Build the test with the register block and the cells it instantiates
sources=()
for file in config_regs.sv skid_buffer.sv revision_field.sv sg13g2_tiehi.sv sg13g2_tielo.sv; do
  sources+=("$rtl/$file")
done
echo "unit test: building on $rtl"
if ! verilator --binary --timing -Wno-fatal --top config_regs_tb tests/faults/config_regs_tb.sv \
       "${sources[@]}" -Mdir "$work/obj" > "$work/build.log" 2>&1; then
  echo "unit test: FAIL, the build failed (log $work/build.log)"
  exit 2
fi

# Run it and take only a closing BENCH PASS
"$work/obj/Vconfig_regs_tb" > "$work/run.log" 2>&1
if [ "$(grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/run.log"; then
  echo "unit test: PASS"
  exit 0
fi
grep "BENCH FAIL" "$work/run.log" | head -n 3
echo "unit test: FAIL (log $work/run.log)"
exit 1
