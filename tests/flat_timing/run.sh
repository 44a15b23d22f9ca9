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
# Read the pending list in $pending, or an empty one, so that every planted budget miss must fail
pending=
run() {
  local case=$1
  shift
  rm -rf "$work/$case"
  FLAT_PENDING=${pending:-/dev/null} timeout 900 make --no-print-directory -f "$work/flat.mk" flat-timing FLAT="$work/$case" \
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

# Show that a case fails in its summary with the named kind of failure, and name the lines
expect_summary_fail() {
  local case=$1 kind=$2 status=$3
  local report=$work/$case/flat_timing.rpt
  if [ "$status" -ne 0 ] && grep -q "^FAIL $kind: " "$report" 2>/dev/null \
     && grep -q "^flat_timing: FAIL, " "$work/$case.log"; then
    grep -m 2 "^FAIL $kind: " "$report" | cut -c1-200
    echo "test: pass, $case fails on $kind (exit $status)"
    passed=$((passed + 1))
  else
    echo "test: FAIL, $case exits $status without a $kind failure in its summary"
    grep "^flat_timing: \(FAIL\|OPEN\|PASS\)[ ,]" "$work/$case.log" | cut -c1-200 || tail -n 3 "$work/$case.log"
    failed=$((failed + 1))
  fi
}

# Write pending rows for tone_out[0] of the named lanes at the slow corner in func mode
tone_rows() {
  local lane
  for lane in "$@"; do
    printf 'flat-budget-%s-tone_out[0]-slow-func  planted by the test, 0.5 ns output budget\n' "$lane"
  done
}

# Give tone_out[0] of every lane an output budget of 0.5 ns, ahead of the bus's own entry
echo "test: budget table with tone_out[0] held to 0.5 ns, so that one bit of each lane fails"
sed -E 's/^( *)tone( +)output( +)\{tone_out\*\}/\1tone\2output\3{tone_out?0?}  0.5  0.0  11.0  0.0  "planted"\n&/' \
  flow/constraints/lane_budgets.tcl > "$work/bit_budgets.tcl"
if [ "$(grep -c 'tone_out?0?' "$work/bit_budgets.tcl")" -ne 1 ]; then
  echo "test: FAIL, the budget entry for tone_out[0] could not be written"
  failed=$((failed + 1))
fi

# List all four failing bits, so that the check stays open and passes
echo "test: the four failing bits each listed in the pending list"
pending=$work/bit_listed.pending
tone_rows u_lane0 u_lane1 u_lane2 u_lane3 > "$pending"
run bit_listed FLAT_BUDGETS="$work/bit_budgets.tcl"
status=$?
opened=$(grep -c "^OPEN budget: " "$work/bit_listed/flat_timing.rpt" 2>/dev/null)
if [ "$status" -eq 0 ] && [ "${opened:-0}" -eq 4 ] && grep -q "^flat_timing: OPEN " "$work/bit_listed.log"; then
  grep "^flat_timing: OPEN " "$work/bit_listed.log" | cut -c1-200
  echo "test: pass, bit_listed stays open on its four listed bits"
  passed=$((passed + 1))
else
  echo "test: FAIL, bit_listed exits $status with ${opened:-0} of 4 listed bits open"
  grep "^flat_timing: \(FAIL\|OPEN\|PASS\)[ ,]" "$work/bit_listed.log" | cut -c1-200 || tail -n 3 "$work/bit_listed.log"
  failed=$((failed + 1))
fi

# Leave lane 3's bit out of the list, so that its miss must fail beside the listed ones
echo "test: three of the four failing bits listed"
pending=$work/bit_unlisted.pending
tone_rows u_lane0 u_lane1 u_lane2 > "$pending"
run bit_unlisted FLAT_BUDGETS="$work/bit_budgets.tcl"
status=$?
expect_summary_fail bit_unlisted budget $status
if ! grep -q "^FAIL budget: u_lane3/tone_out\[0\]: " "$work/bit_unlisted/flat_timing.rpt" 2>/dev/null; then
  echo "test: FAIL, bit_unlisted does not name u_lane3/tone_out[0] as failed"
  failed=$((failed + 1))
fi

# Take the status ports out of the table, under the same four rows
echo "test: status ports without a budget entry, the four failing bits listed"
sed -E 's/\{sts_\*\}/{status_*}/' "$work/bit_budgets.tcl" > "$work/structure_budgets.tcl"
pending=$work/structure.pending
tone_rows u_lane0 u_lane1 u_lane2 u_lane3 > "$pending"
run structure FLAT_BUDGETS="$work/structure_budgets.tcl"
expect_summary_fail structure structure $?

# List the four bits under one row that names no bit
echo "test: the four failing bits under a row that names no port bit"
pending=$work/unkeyed.pending
printf 'flat-budget  planted by the test, a row for every budget miss\n' > "$pending"
run unkeyed FLAT_BUDGETS="$work/bit_budgets.tcl"
status=$?
expect_summary_fail unkeyed pending $status
if ! grep -q "^FAIL budget: u_lane0/tone_out\[0\]: " "$work/unkeyed/flat_timing.rpt" 2>/dev/null; then
  echo "test: FAIL, unkeyed leaves u_lane0/tone_out[0] open under a row that does not name it"
  failed=$((failed + 1))
fi

# List a bit that meets its budget
echo "test: a pending row with no failure under it"
pending=$work/stale.pending
tone_rows u_lane0 > "$pending"
run stale
expect_summary_fail stale pending $?
pending=

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
