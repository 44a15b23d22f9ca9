#!/bin/bash
# Hand-off constraint check on changed written constraints

set -u
cd "$(dirname "$0")/../.." || exit 1
build=${BUILD:-build}
work=${WORK:-build/h_handoff/sdc_test}
written=$build/handoff_sdc
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
start=$SECONDS
passed=0
failed=0

# Stop before any case, with the closing line of a failed check
give_up() {
  echo "handoff sdc test: FAIL, $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Check that make handoff has run in the build folder
# The cases time copies of its written constraints with its netlists, SPEF, sign-off reports and
# lane views, so each of them must be there.
needed="handoff_sdc/check.rpt lane/final/lane.v tracker/final/tracker.v"
for name in lane_func lane_shift tracker_func tracker_shift; do
  needed="$needed handoff_sdc/$name.sdc"
done
for level in lane tracker; do
  needed="$needed signoff/$level/report.json"
  for corner in $corners; do
    needed="$needed signoff/$level/parasitics/$corner.spef"
  done
done
for corner in slow typ fast; do
  needed="$needed lane/views_routed/lane_$corner.lib"
done
missing=0
for path in $needed; do
  if [ ! -s "$build/$path" ]; then
    echo "handoff sdc test: $build/$path is missing or empty"
    missing=$((missing + 1))
  fi
done
[ "$missing" -eq 0 ] || give_up "$missing outputs of make handoff missing in $build, run make handoff first"

# Check that the written constraints are the ones that passed the check
grep -q "^verdict PASS" "$written/check.rpt" || give_up "$written/check.rpt has no passing verdict, run make handoff-sdc"
for name in lane_func lane_shift tracker_func tracker_shift; do
  checked=$(awk -v name="handoff_sdc/$name.sdc" '$1 == "input" && substr($3, length($3) - length(name) + 1) == name {print $2}' \
    "$written/check.rpt")
  [ "$checked" = "$(sha256sum "$written/$name.sdc" | cut -d ' ' -f 1)" ] \
    || give_up "$written/$name.sdc differs from the file that $written/check.rpt timed, run make handoff-sdc"
done
echo "handoff sdc test: written constraints of $build, checked in $written/check.rpt"

rm -rf "$work"
mkdir -p "$work"

# Time one case's folder of written constraints in OpenSTA
check() {
  local case=$1 sessions=$2
  make --no-print-directory handoff-sdc-check HANDOFF_SDC_BUILD="$build" HANDOFF_SDC="$work/$case" \
    HANDOFF_SDC_SESSIONS="$sessions" > "$work/$case.log" 2>&1
}

# Show that a case fails the check with the expected message and writes no report
expect_check_fail() {
  local case=$1 message=$2 status=$3
  if [ "$status" -ne 0 ] && grep -Eq "^handoff_sdc: FAIL, $message" "$work/$case.log" && [ ! -e "$work/$case/check.rpt" ]; then
    grep -E -m 1 "^handoff_sdc: FAIL, $message" "$work/$case.log" | sed 's/^/  /'
    echo "test: pass, $case fails (exit $status)"
    passed=$((passed + 1))
  else
    tail -n 5 "$work/$case.log" | sed 's/^/  /'
    echo "test: FAIL, $case exits $status without: $message"
    failed=$((failed + 1))
  fi
}

# Raise the setup uncertainty by 10 ps
echo "test: setup uncertainty of the written lane func SDC raised by 10 ps"
mkdir -p "$work/raised"
sed 's/^set_clock_uncertainty -setup 0.250000 clk$/set_clock_uncertainty -setup 0.260000 clk/' \
  "$written/lane_func.sdc" > "$work/raised/lane_func.sdc"
if cmp -s "$written/lane_func.sdc" "$work/raised/lane_func.sdc"; then
  echo "test: FAIL, $written/lane_func.sdc has no setup uncertainty of 0.25 ns to raise"
  failed=$((failed + 1))
else
  check raised lane/func/slow_1p08V_125C
  expect_check_fail raised "lane func: worst setup slack .* by -(9|1[01])\.[0-9]+ ps" $?
fi

# Load a port that the netlist lacks
echo "test: written lane func SDC loads a port that the netlist lacks"
mkdir -p "$work/unknown_port"
cp "$written/lane_func.sdc" "$work/unknown_port/"
echo "set_load -pin_load 0.020000 [get_ports {no_such_port}]" >> "$work/unknown_port/lane_func.sdc"
check unknown_port lane/func/slow_1p08V_125C
expect_check_fail unknown_port "lane/func/slow_1p08V_125C: unparsed line .*no_such_port" $?

# Leave out one mode's file
echo "test: written tracker shift SDC missing"
mkdir -p "$work/no_sdc"
cp "$written/tracker_func.sdc" "$work/no_sdc/"
check no_sdc tracker/shift/fast_1p32V_m40C
expect_check_fail no_sdc "tracker/shift/fast_1p32V_m40C: .*/tracker_shift.sdc is missing" $?

echo "handoff sdc test: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "handoff sdc test: PASS" || echo "handoff sdc test: FAIL"
[ $failed -eq 0 ]
