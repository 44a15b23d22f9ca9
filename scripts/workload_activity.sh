#!/bin/bash
# Workload activity of the RTL

set -u
cd "$(dirname "$0")/.." || exit 1

build=${BUILD:-build/power}
rtl=${RTL:-rtl}
seed=${SEED:-1}
period=${PERIOD_NS:-8.5}
threads=${THREADS:-4}
saif=$build/workload.saif
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/logs"
rm -f "$saif"

# Write the file list, as tb/run.sh does, with the dump module last
# The dump module is bound into the testbench, which stays as it is. The trace covers the
# whole run, from time 0 to the finish, as the sign-off's power check counts it when its
# configuration gives no window.
cat > "$build/workload_dump.sv" <<'EOF'
module workload_dump;
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "workload.saif";
    $dumpfile(path);
    $dumpvars(0);
  end
endmodule

bind tracker_tb workload_dump u_workload_dump();
EOF
{
  echo tb/tracker_ref_pkg.sv
  echo tb/models/sg13g2_slgcp_1.v
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  ls "$rtl"/*.sv
  echo tb/tracker_tb.sv
  echo "$build/workload_dump.sv"
} > "$build/files.f"

# Build with SAIF tracing
# Signals whose names begin with an underscore are traced too, since some registers have such names.
echo "workload_activity: building the testbench with SAIF tracing in $build/obj"
start=$SECONDS
if ! verilator --binary --timing --trace-saif --trace-underscore -j "$threads" -Wno-fatal --top tracker_tb \
       -f "$build/files.f" -Mdir "$build/obj" > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "workload_activity: FAIL, the build stopped (log $build/logs/build.log)"
  exit 1
fi
echo "workload_activity: built in $((SECONDS - start)) s"

# Run the workload
log=$build/logs/workload.log
start=$SECONDS
timeout 600 "$build/obj/Vtracker_tb" +test=workload +seed="$seed" +period_ns="$period" +saif="$saif" > "$log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  tail -n 10 "$log"
  echo "workload_activity: FAIL, the workload run did not pass (exit $status, log $log)"
  exit 1
fi
grep '^SUMMARY' "$log"
echo "workload_activity: ran in $((SECONDS - start)) s"

# Check the file
if [ ! -s "$saif" ] || ! grep -q '^(DURATION [1-9]' "$saif"; then
  echo "workload_activity: FAIL, no activity in $saif"
  exit 1
fi
echo "workload_activity: $saif, $(grep -c '(TC ' "$saif") signals, $(grep '^(DURATION' "$saif") $(grep '^(TIMESCALE' "$saif")"
