#!/bin/bash
# Port trace comparison on planted faults

set -u
cd "$(dirname "$0")/../.." || exit 1
start=$SECONDS
here=tests/port_trace
work=build/port_trace/bad_input
lanes=tracker_tb.dut.u_lane0,tracker_tb.dut.u_lane1,tracker_tb.dut.u_lane2,tracker_tb.dut.u_lane3
instances=tracker_tb.dut,$lanes
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Check that the good runs of one test compare equal
echo "test: good runs of reject and the lane smoke test"
if ! WORK=$work/good TESTS=reject bash "$here/run.sh" > "$work/good.log" 2>&1 \
   || ! grep -q "^PASS  reject " "$work/good/report.txt"; then
  tail -n 5 "$work/good.log" | sed 's/^/  /'
  echo "test: FAIL, the good runs do not compare equal"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^PASS  reject " "$work/good/report.txt" | sed 's/^/  /'
good=$work/good/base/runs/reject
cycles=$(tail -n 1 "$good/tracker_tb.dut.trace" | cut -d ' ' -f 2)

# Copy the good traces as the new side of one case
new_case() {
  rm -rf "$work/$1"
  cp -r "$good" "$work/$1"
}

# Compare one case with the good base and check that the report gives its planted cause
expect_fail() {
  local name=$1 cause=$2
  local result status
  result=$(python3 "$here/compare.py" --base "$good" --new "$work/$name" --instances "$instances" \
             --base-cycles "$cycles" --new-cycles "$cycles")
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
  RTL=$work/planted/rtl WORK=$work/planted bash "$here/run.sh" > "$work/planted.log" 2>&1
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
