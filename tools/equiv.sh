#!/bin/bash
# Equivalence of a netlist with its RTL

set -u
for word in "$@"; do
  case $word in
    *=*) declare "arg_${word%%=*}=${word#*=}" ;;
    *) echo "equiv.sh: expected key=value, got '$word'" >&2; exit 2 ;;
  esac
done
for key in top files netlist hints libs clock out; do
  name=arg_$key
  if [ -z "${!name:-}" ]; then echo "equiv.sh: missing $key=" >&2; exit 2; fi
done
hold=${arg_hold:-}
remove=${arg_remove:-}
threads=${arg_threads:-8}
wall=${arg_wall:-1800}
for tool in gatesyn eqcheck; do
  if ! command -v $tool > /dev/null 2>&1; then echo "equiv.sh: $tool is not on PATH" >&2; exit 127; fi
done
for path in "$arg_files" "$arg_netlist" "$arg_hints"; do
  if [ ! -e "$path" ]; then echo "equiv.sh: $path is missing" >&2; exit 2; fi
done

# Work in the real folder with the inputs one below, since eqcheck refuses links and inputs beside its job
work=$(realpath -m "$arg_out")
rm -rf "$work"
mkdir -p "$work/in"
cp "$arg_netlist" "$work/in/netlist.v"
cp -r "$arg_hints" "$work/in/hints"
sources=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -n "$line" ] && sources+=("$(realpath "$line")")
done < "$arg_files"
libs=()
lib_list=""
for lib in $arg_libs; do
  libs+=(--lib "$(realpath "$lib")")
  lib_list+="${lib_list:+, }'$(realpath "$lib")'"
done
echo "equiv.sh: $arg_top, ${#sources[@]} sources against $arg_netlist in $work"

# Write the reference without the ports that the netlist copy lacks
removed=()
for port in $remove; do removed+=(--remove-port "$port"); done
cd "$work"
if ! gatesyn ref --top "$arg_top" "${libs[@]}" -o in/ref.v --findings in/findings.txt "${removed[@]}" \
    --threads "$threads" "${sources[@]}" > ref.log 2>&1; then
  tail -20 ref.log
  echo "equiv.sh: FAIL, the reference could not be written"
  exit 1
fi

# Let an x of the reference take any value where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then golden_x=dont_care; fi
constants=""
for pair in $hold; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
clocks=""
for clock in $arg_clock; do clocks+="${clocks:+, }'$clock'"; done

# Write the job
# The netlist's clock gates stand for the enables of the reference's registers, and every
# gated clock counts as a clock of its own, so the pulse rule is left off.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$arg_top'
verilog_design2_top: '$arg_top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
clock_gates: as_enables
control_rule: off
constants: {$constants}
hints: ['in/hints']
budget_wall_s: $wall
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# Run the check
echo "equiv.sh: eqcheck with clocks $arg_clock, held {$constants}, golden_x $golden_x, wall $wall s"
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log | tail -1
if [ $status -eq 0 ]; then
  echo "equiv.sh: PASS, $arg_top is equivalent"
else
  tail -5 run.log
  echo "equiv.sh: FAIL, eqcheck exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or not run, 124 time-out)"
fi
exit $status
