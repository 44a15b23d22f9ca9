#!/bin/bash
# Metal revision scripts on small cases

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/eco/cases
work=${WORK:-build/h_ecotest}
liberty=${CELL_LIB_SLOW:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
tech_lef=${TECH_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.tsv "$work"/*.def "$work"/*.v "$work"/*.txt
passed=0
failed=0
start=$SECONDS

# Stop before the cases
give_up() {
  echo "test: FAIL, $*"
  echo "0 passed, 1 failed"
  exit 1
}

[ -s "$liberty" ] || give_up "no Liberty at $liberty"
[ -s "$tech_lef" ] || give_up "no technology LEF at $tech_lef"

# Run one script into its own log and keep the exit status
run() {
  log=$work/$1.log
  shift
  timeout 60 python3 "$@" > "$log" 2>&1
  status=$?
}

# Check one result, leaving the reason in $why when it fails
exits() {
  [ "$status" -eq "$1" ] || { why="exit $status, expected $1"; return 1; }
}

says() {
  grep -Fq -- "$1" "$log" || { why="no '$1' in $log"; return 1; }
}

has_line() {
  grep -Fxq -- "$2" "$1" 2> /dev/null || { why="no line '$2' in $1"; return 1; }
}

rows() {
  local count
  count=$(grep -vc '^#' "$1" 2> /dev/null)
  [ "${count:-none}" = "$2" ] || { why="${count:-no} rows in $1, expected $2"; return 1; }
}

# Count the case and show the lines of the log that tell its result
verdict() {
  if [ "$1" -eq 0 ]; then
    grep -E -- "$2" "$log" | head -n 3 | sed 's/^/  /'
    echo "test: PASS"
    passed=$((passed + 1))
  else
    tail -n 4 "$log" | sed 's/^/  /'
    echo "test: FAIL, $why"
    failed=$((failed + 1))
  fi
}

# Write a copy of a fixture with one edit, which must change it
variant() {
  local source=$1 target=$2 edit=$3
  sed "$edit" "$source" > "$target"
  ! cmp -s "$source" "$target" || give_up "the edit '$edit' left $source as it was"
}

# Plan a patch from the released netlist to a new one
# Scan enable is held low, as in the flow, so that a register's next state is its D input.
plan() {
  local name=$1 new=$2
  rm -f "$work/$name.tsv"
  run "$name" scripts/eco_plan.py --old "$cases/released.v" --new "$new" --lib "$liberty" \
    --def "$cases/released.def" --hold scan_en=0 --revision u_x.u_revision --plan "$work/$name.tsv"
}

# Compare a layout with the released one
compare() {
  local name=$1 final=$2
  rm -f "$work/$name.tsv"
  run "$name" scripts/def_diff.py "$cases/released.def" "$final" --tech-lef "$tech_lef" --report "$work/$name.tsv"
}

# Print the entry of one net in a DEF
net_entry() {
  awk -v name="$2" '$1 == "-" && $2 == name { found = 1 } found { print } found && /;$/ { exit }' "$1"
}

# Make the netlists and layouts that differ from the released ones by a line
variant "$cases/released.v" "$work/output_changed.v" '/^ sg13g2_nand2_1 _29_ /s/count\[0\]/count[1]/'
variant "$cases/released.v" "$work/renamed.v" 's/u_x\.count\[1\]\$_DFF_PP0_/u_x.total[1]$_DFF_PP0_/'
variant "$cases/released.v" "$work/revision.v" 's/\.B(_10_)/.B(_12_)/'
variant "$cases/released.def" "$work/moved.def" '/^    - _23_ /s/( 4800 7560 )/( 5280 7560 )/'
variant "$cases/released.def" "$work/metal2.def" 's/Metal2 ( 9120 7920 ) ( \* 11700 )/Metal2 ( 9120 7920 ) ( * 11740 )/'
variant "$cases/released.def" "$work/supply.def" '/FOLLOWPIN ( 2880 18900 )/s/Metal1 310/Metal1 360/'
echo "test: fixtures in $cases, results in $work"

echo "test: (1) eco_plan, the released netlist against itself: exit 0, no register changed"
plan same "$cases/released.v"
exits 0 && says "compared, 0 registers, 0 outputs and 0 block inputs differ" && rows "$work/same.tsv" 0
verdict $? "compared"

echo "test: (2) eco_plan, count[0] keeps the event on clear: exit 0, clear ? inc : _04_ on spare_r00c00_mux"
plan keep_event "$cases/keep_event.v"
mux=spare_r00c00_mux
register='u_x.count[0]$_DFF_PP0_'
exits 0 && says "  changed register $register" \
  && has_line "$work/keep_event.tsv" "$(printf 'mux\t%s\t%s\t7.7' $mux "$register")" \
  && has_line "$work/keep_event.tsv" "$(printf 'connect\t%s\tA0\t_04_' $mux)" \
  && has_line "$work/keep_event.tsv" "$(printf 'connect\t%s\tA1\tinc' $mux)" \
  && has_line "$work/keep_event.tsv" "$(printf 'connect\t%s\tS\tclear' $mux)" \
  && has_line "$work/keep_event.tsv" "$(printf 'connect\t%s\tD\teco_u_x_count_0_next' "$register")" \
  && rows "$work/keep_event.tsv" 6
verdict $? " = clear | um away"

echo "test: (3) eco_plan, rdata[0] reads count[1]: exit 1"
plan output_changed "$work/output_changed.v"
exits 1 && says "  changed rdata[0]"
verdict $? "differ|  changed"

echo "test: (4) eco_plan, count[0] toggles when inc is low, which no select and data net explain: exit 1"
plan idle_toggles "$cases/idle_toggles.v"
exits 1 && says "no select and data net explain u_x.count[0]\$_DFF_PP0_"
verdict $? "no select"

echo "test: (5) eco_plan, count[1] renamed total[1]: exit 1"
plan renamed "$work/renamed.v"
exits 1 && says "registers differ by name: 1 only in the old netlist, 1 only in the new"
verdict $? "differ by name|^  "

echo "test: (6) eco_plan, revision bit 0 loaded from u_low: exit 0, a tie swap for bit 0 alone"
plan revision "$work/revision.v"
exits 0 && says "revision field 0x01 in the old netlist, 0x00 in the new" \
  && has_line "$work/revision.tsv" "$(printf 'tie\tu_x.u_revision.g_bit[0].u_high\tu_x.u_revision.g_bit[0].u_low\tbit 0')" \
  && rows "$work/revision.tsv" 1
verdict $? "revision field|revision bits"

echo "test: (7) def_diff, the released layout against itself: exit 0, no change"
compare same_def "$cases/released.def"
exits 0 && says "0 added, 0 removed, 0 moved or changed" && says "0 supply nets changed" && says ", 0 rerouted" \
  && rows "$work/same_def.tsv" 0
verdict $? "cells|nets, "

echo "test: (8) def_diff, cell _23_ moved by 0.48 um: exit 1"
compare moved "$work/moved.def"
exits 1 && says "1 moved or changed" && says "  cell _23_"
verdict $? "cells|  cell"

echo "test: (9) def_diff, a Metal2 wire of clear lengthened: exit 0, Metal2 named"
compare metal2 "$work/metal2.def"
exits 0 && says "def_diff: layers changed: Metal2" && has_line "$work/metal2.tsv" "$(printf 'clear\tno\tMetal2')" \
  && rows "$work/metal2.tsv" 1
verdict $? "rerouted with|layer Metal2"

echo "test: (10) def_diff, a VSS stripe widened: exit 1"
compare supply "$work/supply.def"
exits 1 && says "1 supply nets changed"
verdict $? "supply nets"

echo "test: (11) eco_hold, hold and splice of _04_ with a route written by hand: new route, every other net kept"
printf '%s\n' _04_ > "$work/patch_nets.txt"
run hold scripts/eco_hold.py hold "$cases/released.def" --nets "$work/patch_nets.txt" --tech-lef "$tech_lef" \
  --out "$work/held.def"
exits 0 && says "24 nets held as special wiring, 1 left to route" && has_line "$work/held.def" "SPECIALNETS 26 ;" \
  && has_line "$work/held.def" '    - _04_ ( _25_ X ) ( u_x.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;' \
  && run splice scripts/eco_hold.py splice "$cases/released.def" --routed "$cases/routed.def" \
    --nets "$work/patch_nets.txt" --out "$work/spliced.def" \
  && exits 0 && says "1 routed nets spliced, 1 vias added" && has_line "$work/spliced.def" "VIAS 3 ;" \
  && { [ "$(net_entry "$work/spliced.def" _04_)" = "$(net_entry "$cases/routed.def" _04_)" ] \
    || { why="the spliced route of _04_ differs from the one in $cases/routed.def"; false; }; } \
  && compare spliced "$work/spliced.def" && exits 0 && says ", 1 rerouted" && says "0 supply nets changed" \
  && has_line "$work/spliced.tsv" "$(printf '_04_\tno\tMetal1 Metal2 Metal3 Via1 Via2')" \
  && rows "$work/spliced.tsv" 1
result=$?
tail -qn 1 "$work/hold.log" "$work/splice.log" 2> /dev/null | sed 's/^/  /'
verdict $result "nets, |layers changed"

echo "test: (12) eco_hold, splice of _04_ and _08_ from a layout that routes _04_ alone: exit 1"
printf '%s\n' _04_ _08_ > "$work/patch_nets_two.txt"
run splice_missing scripts/eco_hold.py splice "$cases/released.def" --routed "$cases/routed.def" \
  --nets "$work/patch_nets_two.txt" --out "$work/splice_missing.def"
exits 1 && says "routes missing for _08_"
verdict $? "routes missing"

echo "test: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
