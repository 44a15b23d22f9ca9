#!/bin/bash
# Flat timing check on bad inputs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/tests/flat_timing
mkdir -p "$work"
passed=0
failed=0

# Take the same inputs as make flat-timing, one mode and corner
cat > "$work/flat.mk" <<'EOF'
include tools/tools.mk
include scripts/flat_timing.mk
EOF
run() {
  local case=$1
  shift
  rm -rf "$work/$case"
  # An empty pending list, so that every planted budget miss must fail
  FLAT_PENDING=/dev/null timeout 900 make --no-print-directory -f "$work/flat.mk" flat-timing FLAT="$work/$case" \
    FLAT_MODES=func FLAT_CORNERS=slow "$@" > "$work/$case.log" 2>&1
}

figure() { awk -F '\t' -v name="$2" '$1 == "figure" && $2 == name { print $3 }' "$work/$1/func/slow/result.tsv" 2>/dev/null; }

# Show that a case fails with the named kind of failure
expect_fail() {
  local case=$1 kind=$2 status=$3
  if [ "$status" -ne 0 ] && grep -q "^fail	$kind	" "$work/$case/func/slow/result.tsv" 2>/dev/null \
     && grep -q "^flat_timing: FAIL, " "$work/$case.log"; then
    grep -m 2 "^fail	$kind	" "$work/$case/func/slow/result.tsv" | cut -c1-160
    echo "test: pass, $case fails on $kind (exit $status)"
    passed=$((passed + 1))
  else
    echo "test: FAIL, $case exits $status without a $kind failure"
    grep "^flat_timing: FAIL, " "$work/$case.log" || tail -n 3 "$work/$case.log"
    failed=$((failed + 1))
  fi
}

# Run the inputs as given
echo "test: flat timing on the given inputs"
run given
status=$?
grep "^flat_timing: \(PASS\|FAIL\), " "$work/given.log" | tail -n 1
checked=$(figure given lane_bits_checked)
if [ -z "$checked" ] || [ "$checked" -eq 0 ]; then
  echo "test: FAIL, the given inputs could not be timed (exit $status), see $work/given.log"
  grep "^fail	" "$work/given/func/slow/result.tsv" 2>/dev/null | head -5
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
echo "test: $checked lane port bits timed, $(figure given lane_bits_over) outside their budget"

# Tighten every budget to nothing
echo "test: budget table with every outside delay at 0.0 ns"
sed -E 's/^( *[a-z]+ +(input|output) +\{[^}]*\} +)[0-9.]+%?/\10.0/' flow/constraints/lane_budgets.tcl > "$work/tight_budgets.tcl"
if cmp -s flow/constraints/lane_budgets.tcl "$work/tight_budgets.tcl"; then
  echo "test: FAIL, the budget table could not be tightened"
  failed=$((failed + 1))
else
  run tight FLAT_BUDGETS="$work/tight_budgets.tcl"
  status=$?
  expect_fail tight budget $status
  over=$(figure tight lane_bits_over)
  timed=$(( checked - $(figure given lane_bits_constant) - $(figure given lane_bits_untimed) ))
  if [ "${over:-0}" -lt "$timed" ]; then
    echo "test: FAIL, only ${over:-0} of $timed timed bits fail a budget of 0.0 ns"
    failed=$((failed + 1))
  fi
fi

# Break one budget entry
echo "test: budget table with an entry cut short"
sed -E '0,/^( *)tone +input +\{tone_in\*\} +[0-9.]+/s//\1tone input {tone_in*}/' flow/constraints/lane_budgets.tcl \
  > "$work/cut_budgets.tcl"
run cut FLAT_BUDGETS="$work/cut_budgets.tcl"
expect_fail cut unparsed $?

# Leave out the lane parasitics
echo "test: lane parasitics missing"
run no_spef FLAT_LANE_SPEF_slow="$work/missing.spef"
expect_fail no_spef missing $?

# Read the lane parasitics for the top as well, so that the top's nets have none
echo "test: top parasitics replaced by the lane's"
run no_top FLAT_TRACKER_SPEF_slow="${FLAT_LANE_SPEF_slow:-build/signoff/lane/parasitics/slow_1p08V_125C.spef}"
expect_fail no_top unannotated $?

# Take away the platform's 1-port SRAM Liberty at the slow corner
# The kit holds a file of the same name, so the case also shows that the session does not fall back to it.
echo "test: platform Liberty folder without the 1-port SRAM file"
platform_lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib
taken=RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
rm -rf "$work/platform_lib"
mkdir -p "$work/platform_lib"
for file in "$platform_lib"/*.lib; do
  [ "$(basename "$file")" = "$taken" ] || ln -s "$file" "$work/platform_lib/"
done
run no_lib FLAT_PLATFORM_LIB="$work/platform_lib"
status=$?
expect_fail no_lib missing $status
if ! grep -q "^fail	missing	Liberty file .*/$taken" "$work/no_lib/func/slow/result.tsv" 2>/dev/null; then
  echo "test: FAIL, no_lib does not name $taken as missing"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
