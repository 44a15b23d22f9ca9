#!/bin/bash
# Port trace comparison on planted faults

set -u
cd "$(dirname "$0")/../.." || exit 1
start=$SECONDS
here=tests/port_trace
work=${WORK:-build/port_trace/bad_input}
cache=${CACHE:-build/port_trace/cache}
table=$here/expected_1.2.tsv
lanes=tracker_tb.dut.u_lane0,tracker_tb.dut.u_lane1,tracker_tb.dut.u_lane2,tracker_tb.dut.u_lane3
instances=tracker_tb.dut,$lanes
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Check that the good runs pass, reject equal and registers with the differences of the table
echo "test: good runs of reject, registers and the lane smoke test against release 1.2"
if ! BASE=f174f6f WORK=$work/good CACHE=$cache TESTS="reject registers" bash "$here/run.sh" > "$work/good.log" 2>&1 \
   || ! grep -q "^PASS  reject  *equal over" "$work/good/report.txt" \
   || ! grep -q "^PASS  registers  *differs as expected" "$work/good/report.txt"; then
  tail -n 25 "$work/good.log" | sed 's/^/  /'
  echo "test: FAIL, the good runs do not pass"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -E "^PASS  (reject|registers) " "$work/good/report.txt" | sed 's/^/  /'
good=$work/good/base/runs/reject
cycles=$(tail -n 1 "$good/tracker_tb.dut.trace" | cut -d ' ' -f 2)
changed=$work/good/base/runs/registers
changed_new=$work/good/new/runs/registers
changed_cycles=$(sed -n 's/^SUMMARY .* cycles \([0-9]*\),.*/\1/p' "$work/good/new/runs/registers.log")

# Copy the good traces, of reject or of the new side of registers, as the new side of one case
new_case() {
  rm -rf "$work/$1"
  cp -r "${2:-$good}" "$work/$1"
}

# Compare one case with the good base and check that the report gives its planted cause
# Further arguments go to compare.py, and a case of registers compares with the new side of the good run.
expect_fail() {
  local name=$1 cause=$2
  shift 2
  local result status
  if [ $# -gt 0 ] && [[ " $* " == *" --run registers "* ]]; then
    result=$(python3 "$here/compare.py" --base "$changed" --new "$work/$name" --instances "$instances" \
               --base-cycles "$changed_cycles" --new-cycles "$changed_cycles" --base-failed "$@")
  else
    result=$(python3 "$here/compare.py" --base "$good" --new "$work/$name" --instances "$instances" \
               --base-cycles "$cycles" --new-cycles "$cycles" "$@")
  fi
  status=$?
  sed 's/^/  /' <<< "$result"
  if [ $status -ne 0 ] && echo "$result" | grep -Eq "$cause"; then
    echo "test: pass, $name fails for its own cause"
    passed=$((passed + 1))
  else
    echo "test: FAIL, $name exits $status and does not report: $cause"
    failed=$((failed + 1))
  fi
}

# Flip one bit of a lane's res_data in one cycle
echo "test: flip_lane, bit 77 of res_data in u_lane2 at cycle $((cycles / 2))"
new_case flip_lane
python3 "$here/flip_bit.py" "$work/flip_lane/tracker_tb.dut.u_lane2.trace" $((cycles / 2)) res_data 77 > /dev/null
expect_fail flip_lane "^first difference at cycle $((cycles / 2)) in tracker_tb\.dut\.u_lane2, port res_data \(bit 77\)"

# Flip the tracker's in_ready in one cycle
echo "test: flip_tracker, in_ready of the tracker at cycle $((cycles * 3 / 4))"
new_case flip_tracker
python3 "$here/flip_bit.py" "$work/flip_tracker/tracker_tb.dut.trace" $((cycles * 3 / 4)) in_ready 0 > /dev/null
expect_fail flip_tracker "^first difference at cycle $((cycles * 3 / 4)) in tracker_tb\.dut, port in_ready \(bit 0\)"

# Cut a lane's trace short, as a run that was stopped leaves it
kept=$((cycles * 2 / 3))
echo "test: cut_short, u_lane1 cut after $kept cycles"
new_case cut_short
head -n $((kept + 1)) "$good/tracker_tb.dut.u_lane1.trace" > "$work/cut_short/tracker_tb.dut.u_lane1.trace"
expect_fail cut_short "^trace cut short, tracker_tb\.dut\.u_lane1 in new stops after $kept cycles with no end line"

# Cut it short and close it with a matching end line, which only the testbench's own count shows
echo "test: cut_closed, u_lane1 cut after $kept cycles with its end line"
new_case cut_closed
{ head -n $((kept + 1)) "$good/tracker_tb.dut.u_lane1.trace"; echo "end $kept"; } \
  > "$work/cut_closed/tracker_tb.dut.u_lane1.trace"
expect_fail cut_closed "^trace cut short, tracker_tb\.dut\.u_lane1 in new holds $kept cycles, the testbench counted $cycles"

# Leave out a lane's trace and empty the tracker's
echo "test: missing, no trace of u_lane3"
new_case missing
rm "$work/missing/tracker_tb.dut.u_lane3.trace"
expect_fail missing "^missing trace, tracker_tb\.dut\.u_lane3 in new"

echo "test: empty, empty trace of the tracker"
new_case empty
: > "$work/empty/tracker_tb.dut.trace"
expect_fail empty "^empty trace, tracker_tb\.dut in new"

# Flip a lane bit in a run that the table expects to differ, since only the tracker may differ there
middle=$((changed_cycles / 2))
echo "test: flip_changed_lane, bit 5 of res_data in u_lane1 of registers at cycle $middle"
new_case flip_changed_lane "$changed_new"
python3 "$here/flip_bit.py" "$work/flip_changed_lane/tracker_tb.dut.u_lane1.trace" $middle res_data 5 > /dev/null
expect_fail flip_changed_lane \
  "^unexpected difference at cycle $middle in tracker_tb\.dut\.u_lane1, port res_data \(bit 5\).*after the expected ones" \
  --run registers --expected "$table"

# Name reject in the table, which then misses its expected difference
echo "test: table_extra_run, the table expects reject to differ"
grep -v '^#' "$table" > "$work/table_extra_run.tsv"
printf 'reject\ttracker_tb.dut\tcoef_data\tcoef_addr=800\tID reads 0x4A4E0002\n' >> "$work/table_extra_run.tsv"
new_case table_extra_run
expect_fail table_extra_run "^expected to differ, but equal over $cycles cycles in 5 instances" \
  --run reject --expected "$work/table_extra_run.tsv"

# Leave registers out of the table, which then differs where none is expected
echo "test: table_without_run, the table leaves out registers"
grep -v '^registers' "$table" > "$work/table_without_run.tsv"
new_case table_without_run "$changed_new"
expect_fail table_without_run "^first difference at cycle [0-9]+ in tracker_tb\.dut, port coef_data \(bits 0, 1\)" \
  --run registers --expected "$work/table_without_run.tsv"

# Expect MALFORMED_COUNT to differ in registers as well, where it never does
echo "test: table_extra_row, the table expects registers to differ at MALFORMED_COUNT"
cp "$table" "$work/table_extra_row.tsv"
printf 'registers\ttracker_tb.dut\tcoef_data\tcoef_addr=806\tcounter write keeps the events of its cycle\n' \
  >> "$work/table_extra_row.tsv"
new_case table_extra_row "$changed_new"
expect_fail table_extra_row "^expected difference missing: .*coef_data when coef_addr is 806 never differs" \
  --run registers --expected "$work/table_extra_row.tsv"

# Run the whole script with the table that names reject, which must fail on that run alone
echo "test: script_extra_run, make port-trace with the table that names reject"
BASE=f174f6f EXPECTED=$work/table_extra_run.tsv WORK=$work/script_extra_run CACHE=$cache TESTS=reject \
  bash "$here/run.sh" > "$work/script_extra_run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)  " "$work/script_extra_run/report.txt" | sed 's/^/  /'
if [ $status -ne 0 ] && grep -q "^FAIL  reject  *expected to differ, but equal over" "$work/script_extra_run/report.txt" \
   && grep -q "^PASS  lane_smoke " "$work/script_extra_run/report.txt"; then
  echo "test: pass, script_extra_run fails on reject alone"
  passed=$((passed + 1))
else
  echo "test: FAIL, script_extra_run exits $status and the report does not fail reject for its missing difference"
  failed=$((failed + 1))
fi

# Plant a functional change in a copy of the RTL: data 1 in the lane's event beats
# The egress builds event words from the address alone, so the testbench still passes and only the
# lane ports show the change.
echo "test: planted, result unit sends data 1 with each event beat"
mkdir -p "$work/planted"
cp -r rtl "$work/planted/rtl"
if ! python3 - "$work/planted/rtl/result_unit.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "res_addr <= {1'b1, event_group_held, event_column_held};\n      res_data <= 128'd0;"
if text.count(old) != 1:
    sys.exit("the event beat of result_unit.sv was not found")
open(path, "w").write(text.replace(old, old.replace("128'd0", "128'd1")))
EOF
then
  echo "test: FAIL, the edit could not be made"
  failed=$((failed + 1))
else
  BASE=f174f6f RTL=$work/planted/rtl WORK=$work/planted CACHE=$cache bash "$here/run.sh" > "$work/planted.log" 2>&1
  status=$?
  report=$work/planted/report.txt
  awk '/^FAIL  reject / { shown = 1; print; next } shown && /^      / { print; next } { shown = 0 }' "$report" \
    | sed 's/^/  /'
  tail -n 2 "$report" | sed 's/^/  /'
  cause="^FAIL  reject +first difference at cycle [0-9]+ in tracker_tb\.dut\.u_lane[0-3], port res_data \(bit 0\): base 0+, new 0+1$"
  if [ $status -ne 0 ] && grep -Eq "$cause" "$report" && ! grep -A 1 "^FAIL  reject " "$report" | grep -q "testbench" \
     && grep -q "^PASS  workload " "$report"; then
    echo "test: pass, planted fails on the lane's res_data with both testbench runs passing"
    passed=$((passed + 1))
  else
    echo "test: FAIL, planted exits $status and the report does not give the event beat's data"
    failed=$((failed + 1))
  fi
fi

echo "port trace bad input: wall time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && echo "port trace bad input: PASS" || echo "port trace bad input: FAIL"
[ $failed -eq 0 ]
