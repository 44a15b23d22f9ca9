#!/bin/bash
# Scan shift through every chain of a netlist

set -u
cd "$(dirname "$0")/../.." || exit 1
check=scan_shift
level=${1:-}
case "$level" in
  lane) chains=4; [ $# -eq 2 ] || { echo "usage: $0 lane LANE.v | tracker TRACKER.v LANE.v"; exit 2; } ;;
  tracker) chains=8; [ $# -eq 3 ] || { echo "usage: $0 lane LANE.v | tracker TRACKER.v LANE.v"; exit 2; } ;;
  *) echo "usage: $0 lane LANE.v | tracker TRACKER.v LANE.v"; exit 2 ;;
esac
shift
work=${WORK:-build/netsim/scan_shift_$level}
seed=${SEED:-1}
limit=${TIME_LIMIT:-1500}
mkdir -p "$work"
source tests/netlist_checks/common.sh
start=$SECONDS

check_tools
copy_netlists "$@"
make_models

# Expect chain c through the top's segment c, then lanes 0 and 1 (or 2 and 3) at their chain c mod 4
routes=()
for ((chain = 0; chain < chains; chain++)); do
  if [ "$level" = lane ]; then
    routes+=(--route "$chain=lane")
  else
    lane_chain=$((chain % 4))
    first=$((chain / 4 * 2))
    routes+=(--route "$chain=u_lane$first:scan_in[$lane_chain],u_lane$((first + 1)):scan_in[$lane_chain],tracker")
  fi
done

# Trace the chains in the netlist
echo "$check: tracing $chains chains of $level"
python3 tests/netlist_checks/scan_chains.py --top "$level" --chains "$chains" "${routes[@]}" \
  --report "$work/chains.json" --plusargs "$work/chains.args" "${copies[@]}" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains of the netlist do not trace"

# Shift the patterns in the simulator
write_file_list "$work/files.f" tests/scan_shift/scan_shift_tb.sv "${copies[@]}"
echo "$check: simulating $level, log $work/sim.log"
mapfile -t plusargs < "$work/chains.args"
timeout "$limit" "$simulator" "$work/files.f" scan_shift_tb "$seed" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E "^(Error.*)?scan_shift:|scan_shift: " "$work/sim.log" | sed 's/^/  /'
echo "$check: simulation exit $status after $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "the simulation timed out after $limit s"
[ $status -eq 0 ] || { tail -n 20 "$work/sim.log" | sed 's/^/  /'; fail "the simulation exits $status"; }
grep -q "^scan_shift: PASS" "$work/sim.log" || fail "the testbench gives no PASS line"
grep -q "FAIL" "$work/sim.log" && fail "the testbench reports a failure"
echo "$check: PASS $level, $chains chains shifted in $((SECONDS - start)) s"
