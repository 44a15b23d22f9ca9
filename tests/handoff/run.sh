#!/bin/bash
# Hand-off collection on bad inputs

set -u
cd "$(dirname "$0")/../.." || exit 1
work=${WORK:-build/h_handoff/test}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
passed=0
failed=0

# Write a sign-off report that names its inputs by sha256
write_report() {
  local build=$1 level=$2
  shift 2
  local entries=() path
  for path in "$@"; do
    entries+=("\"build/$path\": \"$(sha256sum "$build/$path" | cut -d ' ' -f 1)\"")
  done
  local joined
  joined=$(IFS=,; echo "${entries[*]}")
  echo "{\"name\": \"$level\", \"inputs\": {$joined}}" > "$build/signoff/$level/report.json"
}

# Write a small build folder with every view, the flat timing last
make_views() {
  local build=$1 level corner session
  rm -rf "$build"
  for level in lane tracker; do
    mkdir -p "$build/$level/final" "$build/$level/reports" "$build/signoff/$level/layout" "$build/signoff/$level/parasitics"
    for kind in def gds v; do echo "$level $kind" > "$build/$level/final/$level.$kind"; done
    echo "$level spares" > "$build/$level/reports/spares.tsv"
    echo "$level database" > "$build/signoff/$level/layout/final.odb"
    for corner in $corners; do echo "$level $corner" > "$build/signoff/$level/parasitics/$corner.spef"; done
  done
  mkdir -p "$build/lane/views_routed"
  echo "lane abstract" > "$build/lane/views_routed/lane.lef"
  for corner in slow typ fast; do echo "lane $corner" > "$build/lane/views_routed/lane_$corner.lib"; done
  write_report "$build" lane lane/final/lane.def lane/final/lane.gds
  write_report "$build" tracker tracker/final/tracker.def tracker/final/tracker.gds lane/final/lane.gds \
    lane/views_routed/lane.lef lane/views_routed/lane_slow.lib lane/views_routed/lane_typ.lib \
    lane/views_routed/lane_fast.lib
  for session in func/slow func/fast shift/slow shift/fast; do
    mkdir -p "$build/flat/$session"
    for name in ports.tsv setup.rpt hold.rpt; do echo "$session $name" > "$build/flat/$session/$name"; done
  done
  echo "flat summary" > "$build/flat/flat_timing.rpt"
  write_check "$build"
}

# Write the written constraints and a passing check that names them by sha256
write_check() {
  local build=$1 name path
  mkdir -p "$build/handoff_sdc"
  for name in lane_func lane_shift tracker_func tracker_shift; do
    echo "written $name" > "$build/handoff_sdc/$name.sdc"
  done
  {
    for path in handoff_sdc/lane_func.sdc handoff_sdc/lane_shift.sdc handoff_sdc/tracker_func.sdc \
      handoff_sdc/tracker_shift.sdc lane/final/lane.v tracker/final/tracker.v; do
      echo "input $(sha256sum "$build/$path" | cut -d ' ' -f 1) $build/$path"
    done
    echo "verdict PASS, 12 sessions"
  } > "$build/handoff_sdc/check.rpt"
}

# Run the collection on one case's build folder
collect() {
  local case=$1
  python3 scripts/handoff.py --build "$work/$case/build" --constraints flow/constraints \
    --out "$work/$case/handoff" --work "$work/$case/work" > "$work/$case.log" 2>&1
}

# Show that a case fails with the expected message and hands nothing off
expect_fail() {
  local case=$1 message=$2 status=$3
  if [ "$status" -ne 0 ] && grep -Eq "^handoff: FAIL, $message" "$work/$case.log" && [ ! -e "$work/$case/handoff" ]; then
    grep -E -m 1 "^handoff: FAIL, $message" "$work/$case.log" | sed 's/^/  /'
    echo "test: pass, $case fails (exit $status)"
    passed=$((passed + 1))
  else
    tail -n 5 "$work/$case.log" | sed 's/^/  /'
    echo "test: FAIL, $case exits $status without: $message"
    failed=$((failed + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work"

# Check that a complete build folder is handed off
echo "test: every view present"
make_views "$work/complete/build"
collect complete
status=$?
tail -n 1 "$work/complete.log" | sed 's/^/  /'
manifest=$work/complete/handoff/MANIFEST.txt
if [ $status -eq 0 ] && [ -s "$manifest" ]; then
  listed=$(grep -vc '^#' "$manifest")
  wrong=$(grep -v '^#' "$manifest" | while read -r size digest file source; do
    [ "$(sha256sum "$work/complete/handoff/$file" | cut -d ' ' -f 1)" = "$digest" ] || echo "$file"
  done)
  if [ "$listed" -eq 44 ] && [ -z "$wrong" ]; then
    echo "test: pass, $listed files listed with their sha256"
    passed=$((passed + 1))
  else
    echo "test: FAIL, $listed files listed (44 expected), wrong sha256: ${wrong:-none}"
    failed=$((failed + 1))
  fi
else
  echo "test: FAIL, the complete case exits $status"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Leave out one SPEF
echo "test: lane SPEF of the typical corner missing"
make_views "$work/missing/build"
rm "$work/missing/build/signoff/lane/parasitics/typ_1p20V_25C.spef"
collect missing
expect_fail missing "lane SPEF, typ_1p20V_25C: .* is missing, make signoff writes it" $?

# Empty the tracker netlist
echo "test: tracker netlist empty"
make_views "$work/empty/build"
: > "$work/empty/build/tracker/final/tracker.v"
collect empty
expect_fail empty "tracker netlist: .* is empty, make tracker-final writes it" $?

# Rebuild the lane layout after its sign-off run
echo "test: lane DEF newer than its sign-off run"
make_views "$work/stale/build"
echo "lane def, rebuilt" > "$work/stale/build/lane/final/lane.def"
collect stale
expect_fail stale "lane layout \(DEF\): .* differs from the file that the lane sign-off run read" $?

# Date the flat timing before the parasitics
echo "test: flat timing older than the sign-off parasitics"
make_views "$work/old_flat/build"
find "$work/old_flat/build/flat" -type f -exec touch -d '1 hour ago' {} +
collect old_flat
expect_fail old_flat "flat timing: .* older than the sign-off parasitics" $?

# Change a written SDC after its check
echo "test: written lane func SDC changed after its check"
make_views "$work/unchecked/build"
echo "set_load 0.03 [all_outputs]" >> "$work/unchecked/build/handoff_sdc/lane_func.sdc"
collect unchecked
expect_fail unchecked "written constraints lane_func.sdc: .* differs from the file that the check in .* timed" $?

# The OpenSTA cases need the outputs of make handoff and run in make handoff-sdc-test (sdc_cases.sh)
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "handoff bad input: PASS" || echo "handoff bad input: FAIL"
[ $failed -eq 0 ]
