#!/bin/bash
# Spare check on bad inputs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${LEVEL:-lane}
def=${SPARE_DEF:-build/$level/final/$level.def}
record=${SPARE_RECORD:-build/$level/reports/spares.tsv}
work=${WORK:-build/targets/tests/spares}
edit=tests/check_spares/make_spare_def.py
mkdir -p "$work"
rm -f "$work/${level}"_*.log "$work/${level}"_*.json "$work/${level}"_*.def "$work/${level}"_*.tsv \
  "$work/${level}"_*.used_spares "$work/${level}"_*.pending "$work"/area_*
passed=0
failed=0

# Stop before the cases
give_up() {
  echo "test: FAIL, $*"
  echo "0 passed, 1 failed"
  exit 1
}

# Run the check and keep its log and report, with the used-spares list in $used and the pending list in
# $pending if they are set
used=
pending=
check() {
  local def=$1 record=$2 log=$3
  env ${used:+USED_SPARES=$used} ${pending:+PENDING=$pending} LEVEL=${check_level:-$level} DEF=$def \
    SPARES=$record REPORT=${log%.log}.json timeout 600 python3 scripts/check_spares.py > "$log" 2>&1
}

# List the items that failed, for the record of each case
# An item that a pending list names, and that the check therefore reports OPEN, is no failure here
failed_items() {
  local open
  open=$(grep -oE "check_spares: OPEN [a-z]+ " "$1" | awk '{ print $3 }')
  grep -oE "check_spares: FAIL [a-z]+ " "$1" | awk '{ print $3 }' | grep -vxF -f <(printf '%s\n' "${open:-no item}") \
    | paste -sd ' ' -
}

# Rows of signoff/pending that the layout itself needs, for the test's own pending lists
level_rows() {
  grep -E "^${level}-spare-" signoff/pending 2> /dev/null
}

# Take the layout as it stands, or a copy with spares added where it has none yet
[ -s "$def" ] || give_up "no layout at $def"
if grep -q -m 1 "^ *- spare_" "$def"; then
  base=$def
  base_record=$record
  echo "test: $level layout $def, record $record"
else
  base=$work/${level}_base.def
  base_record=$work/${level}_base.tsv
  echo "test: $def holds no spares, so the cases start from a copy with spare modules added"
  python3 "$edit" "$def" "$base" --record-out "$base_record" add || give_up "the spares could not be added"
fi

# Show that the unmodified layout passes
echo "test: $level, unmodified layout"
good=$work/${level}_good.log
check "$base" "$base_record" "$good"
status=$?
if [ $status -eq 0 ] && tail -n 1 "$good" | grep -qE "^check_spares: (PASS $level$|OPEN $level, )"; then
  grep -E "check_spares: PASS (reach|area) " "$good"
  echo "test: pass, the check exits 0"
  passed=$((passed + 1))
else
  grep -E "check_spares: FAIL " "$good" || tail -n 3 "$good"
  echo "test: FAIL, the check exits $status on the unmodified layout"
  failed=$((failed + 1))
fi

# Show that one edit of the base fails the named item with the expected message
expect_fail() {
  local name=$1 item=$2 message=$3
  shift 3
  local case=$work/${level}_$name
  echo "test: $level, $name, edit: $*${used:+, used list $used}"
  if ! python3 "$edit" "${source:-$base}" "$case.def" --record-in "$base_record" --record-out "$case.tsv" "$@"; then
    echo "test: FAIL, the edit could not be made"
    failed=$((failed + 1))
    return
  fi
  check "$case.def" "$case.tsv" "$case.log"
  local status=$?
  if [ $status -ne 0 ] && grep -q "^check_spares: FAIL $item " "$case.log" && grep -Fq -- "$message" "$case.log" \
      && tail -n 1 "$case.log" | grep -q "^check_spares: FAIL $level, "; then
    grep "^check_spares: FAIL $item " "$case.log" | cut -c 1-240
    grep -F -- "$message" "$case.log" | grep -v "^check_spares: FAIL $item " | head -n 1 | cut -c 1-240
    echo "test: pass, the check exits $status, items failed: $(failed_items "$case.log")"
    passed=$((passed + 1))
  else
    grep -E "^check_spares: (PASS|FAIL) $item " "$case.log" || tail -n 3 "$case.log"
    echo "test: FAIL, the check exits $status without '$message' from the $item item"
    failed=$((failed + 1))
  fi
  rm -f "$case.def"
}

# Pick the module of the middle flop in the record, and the farthest cell of the good run
flop=$(awk -F '\t' 'NR > 1 && $1 ~ /^spare_.*_flop$/ { count++; names[count] = $1 } END { print names[int((count + 1) / 2)] }' \
  "$base_record")
[ -n "$flop" ] || give_up "no spare flop in $base_record"
module=${flop%_flop}
inverter=$(awk -F '\t' -v name="${module}_inv0" '$1 == name { print $2 }' "$base_record")
[ -n "$inverter" ] || give_up "no ${module}_inv0 in $base_record"
larger=sg13g2_inv_2
[ "$inverter" = sg13g2_inv_2 ] && larger=sg13g2_inv_4
read -r far_x far_y < <(python3 -c 'import json, sys
print(*json.load(open(sys.argv[1]))["figures"]["reach"]["worst_at_um"])' "${good%.log}.json" 2> /dev/null)
[ -n "${far_x:-}" ] || give_up "the good run reports no farthest cell"
echo "test: module $module, farthest cell of the good run at $far_x $far_y um"

# Modules deleted around the farthest cell, which is then over 100 um from any
expect_fail modules_removed reach "farthest:" drop-area "$far_x" "$far_y" 200

# One spare moved, resized, wired into the logic or lost
expect_fail spare_moved placement "moved: ${module}_inv0 by +2.880" shift "${module}_inv0" 2.88 0
expect_fail spare_resized placement "master: ${module}_inv0 $inverter to $larger" resize "${module}_inv0" "$larger"
expect_fail input_on_logic ties "${module}_nand0 B on" wire-pin "${module}_nand0" B
expect_fail flop_missing modules "${module#spare_} (flop 0 of 1)" drop-cell "${module}_flop"
expect_fail output_on_logic outputs "${module}_nor1 Y drives" wire-pin "${module}_nor1" Y
expect_fail clock_open clocks "${module}_flop CLK on no net" cut-pin "${module}_flop" CLK

# Inputs that cannot be judged
expect_fail no_spares read "no spare cells" drop-area 0 0 1000000
expect_fail garbled read "unknown component option SPARECELL" garble "${module}_inv0"
echo "test: $level, no record of the insertion"
check "$base" "$work/${level}_missing.tsv" "$work/${level}_no_record.log"
status=$?
if [ $status -ne 0 ] && grep -q "^check_spares: FAIL placement .*no record of the inserted spares" "$work/${level}_no_record.log"; then
  grep "^check_spares: FAIL placement " "$work/${level}_no_record.log"
  echo "test: pass, the check exits $status"
  passed=$((passed + 1))
else
  tail -n 3 "$work/${level}_no_record.log"
  echo "test: FAIL, the check exits $status without naming the missing record"
  failed=$((failed + 1))
fi

# Used spares: the list the layout goes with, and a copy of it with more names
default_list=${USED_SPARES:-signoff/$level.used_spares}
write_list() {
  local list=$work/${level}_$1.used_spares
  shift
  { [ -f "$default_list" ] && cat "$default_list"; printf '%s\n' "$@"; } > "$list"
  echo "$list"
}

# Show that the named items of a finished run pass or fail as expected
expect_items() {
  local name=$1 status=$2 log=$3 want=$4
  shift 4
  local item missing=()
  for item in "$@"; do
    grep -q "^check_spares: $want $item " "$log" || missing+=("$item")
  done
  if [ ${#missing[@]} -eq 0 ]; then
    for item in "$@"; do grep "^check_spares: $want $item " "$log" | cut -c 1-240; done
    echo "test: pass, the check exits $status, items failed: $(failed_items "$log")"
    passed=$((passed + 1))
  else
    grep -E "^check_spares: (PASS|FAIL) " "$log" | cut -c 1-240 || tail -n 3 "$log"
    echo "test: FAIL, $name: ${missing[*]} not $want"
    failed=$((failed + 1))
  fi
}

# Wire one spare into the logic by its input and its output, as a metal fix does
used_cell=${module}_nand0
wired=$work/${level}_used_wired
echo "test: $level, $used_cell wired into the logic for the used-spare cases"
python3 "$edit" "$base" "${wired}_input.def" --record-in "$base_record" --record-out "$wired.tsv" \
    wire-pin "$used_cell" B \
  && python3 "$edit" "${wired}_input.def" "$wired.def" --record-in "$base_record" --record-out "$wired.tsv" \
    wire-pin "$used_cell" Y \
  || give_up "the spare could not be wired"
rm -f "${wired}_input.def"

# Listed as used, it passes ties and outputs and its module is left out
echo "test: $level, used_listed, $used_cell named in the used list"
used=$(write_list used_listed "$used_cell")
log=$work/${level}_used_listed.log
check "$wired.def" "$wired.tsv" "$log"
status=$?
if grep -q "^check_spares: PASS used .* 1 of [0-9]* spares used by a fix, in 1 modules" "$log" \
    && grep -q "^check_spares: PASS ties .*inputs of 1 used spares left out" "$log" \
    && grep -q "^check_spares: PASS outputs .*outputs of 1 used spares left out" "$log"; then
  expect_items used_listed $status "$log" PASS used modules ties outputs clocks placement
else
  grep -E "^check_spares: (PASS|FAIL) (used|ties|outputs) " "$log" | cut -c 1-240 || tail -n 3 "$log"
  echo "test: FAIL, the check exits $status and does not take $used_cell as one used spare"
  failed=$((failed + 1))
fi

# Without the list, the same layout fails ties and outputs as before
echo "test: $level, used_unlisted, the wired layout with the list as it stands"
used=
log=$work/${level}_used_unlisted.log
check "$wired.def" "$wired.tsv" "$log"
status=$?
if [ $status -ne 0 ] && grep -q "^check_spares: FAIL ties .*$used_cell B on" "$log" \
    && grep -q "^check_spares: FAIL outputs .*$used_cell Y drives" "$log"; then
  expect_items used_unlisted $status "$log" FAIL ties outputs
else
  grep -E "^check_spares: (PASS|FAIL) (used|ties|outputs) " "$log" | cut -c 1-240 || tail -n 3 "$log"
  echo "test: FAIL, the check exits $status without failing $used_cell in ties and outputs"
  failed=$((failed + 1))
fi

# A list that names a logic cell fails
stranger=$(awk '$1 == "-" && $2 !~ /^spare_/ { print $2; exit }' \
  <(sed -n '/^COMPONENTS /,/^END COMPONENTS/p' "$base"))
echo "test: $level, used_stranger, the list names $stranger"
used=$(write_list used_stranger "$stranger")
log=$work/${level}_used_stranger.log
check "$base" "$base_record" "$log"
status=$?
if [ $status -ne 0 ] && grep -Fq "not a spare in the DEF: $stranger" "$log" \
    && tail -n 1 "$log" | grep -q "^check_spares: FAIL $level, "; then
  expect_items used_stranger $status "$log" FAIL used
else
  grep -E "^check_spares: (PASS|FAIL) used " "$log" | cut -c 1-240 || tail -n 3 "$log"
  echo "test: FAIL, the check exits $status without naming $stranger"
  failed=$((failed + 1))
fi

# A used spare moved by a few um still fails placement
used=$(write_list used_moved "$used_cell")
source=$wired.def
expect_fail used_moved placement "moved: $used_cell by +2.880" shift "$used_cell" 2.88 0
source=
used=

# Reach after a fix: one mux used, so the cells that only its module served lose the mux kind
mux=${module}_mux
used=$work/${level}_used_mux.used_spares
printf '%s\n' "$mux" > "$used"
echo "test: $level, used_mux, the list names $mux alone"
log=$work/${level}_used_mux.log
lost=${log%.log}_reach_lost.tsv
check "$base" "$base_record" "$log"
status=$?
lost_rows=$(awk -F '\t' 'NR > 1' "$lost" 2> /dev/null | wc -l)
figure=$(python3 -c 'import json, sys
print(json.load(open(sys.argv[1]))["figures"]["reach"]["lost"])' "${log%.log}.json" 2> /dev/null)
strays=$(awk -F '\t' 'NR > 1 && ($2 != "mux2" || $3 <= 100)' "$lost" 2> /dev/null | wc -l)
if [ $status -ne 0 ] && grep -q "^check_spares: FAIL reach .* cells lost a kind within 100 um (.*mux2 .*), worst " "$log" \
    && [ "$(head -n 1 "$lost" 2> /dev/null)" = "$(printf 'cell\tkind\tdistance_um')" ] \
    && [ "$lost_rows" -gt 0 ] && [ "$lost_rows" = "$figure" ] && [ "$strays" -eq 0 ] \
    && [ "$(failed_items "$log")" = reach ]; then
  grep "^check_spares: FAIL reach " "$log" | cut -c 1-240
  echo "test: $lost holds $lost_rows cells, all mux2 beyond 100 um, first $(sed -n 2p "$lost" | tr '\t' ' ')"
  echo "test: pass, the check exits $status, items failed: $(failed_items "$log")"
  passed=$((passed + 1))
else
  grep -E "^check_spares: (PASS|FAIL) reach " "$log" | cut -c 1-240 || tail -n 3 "$log"
  echo "test: FAIL, the check exits $status, $lost_rows rows in $lost (report $figure, $strays not a mux2 beyond 100 um)"
  failed=$((failed + 1))
fi

# The same miss listed as pending stays open and the check exits 0
pending=$work/${level}_reach.pending
{ level_rows; printf '%s-spare-reach  cells around %s lose the mux kind, listed by the test\n' "$level" "${module#spare_}"; } > "$pending"
echo "test: $level, used_mux_pending, $level-spare-reach listed in $pending"
log=$work/${level}_used_mux_pending.log
check "$base" "$base_record" "$log"
status=$?
if [ $status -eq 0 ] && grep -q "^check_spares: FAIL reach .* cells lost a kind within 100 um (.*mux2 " "$log" \
    && grep -q "^check_spares: OPEN reach .* as $level-spare-reach: " "$log" \
    && tail -n 1 "$log" | grep -qE "^check_spares: OPEN $level, [0-9]+ listed misses \(.*$level-spare-reach"; then
  grep -E "^check_spares: (FAIL reach|OPEN) " "$log" | cut -c 1-240
  echo "test: pass, the check exits 0"
  passed=$((passed + 1))
else
  grep -E "^check_spares: (PASS|FAIL|OPEN) (reach|pending|$level)" "$log" | cut -c 1-240 || tail -n 3 "$log"
  echo "test: FAIL, the check exits $status and does not take the reach miss as open"
  failed=$((failed + 1))
fi

# The row left in place once the list is empty fails, because the reach then passes
used=$work/${level}_none.used_spares
: > "$used"
echo "test: $level, reach_row_left, $level-spare-reach listed with an empty used list"
log=$work/${level}_reach_row_left.log
check "$base" "$base_record" "$log"
status=$?
if [ $status -ne 0 ] && grep -q "^check_spares: PASS reach .* 0 over 100 um" "$log" \
    && grep -q "^check_spares: FAIL pending .*$level-spare-reach is listed" "$log"; then
  expect_items reach_row_left $status "$log" FAIL pending
else
  grep -E "^check_spares: (PASS|FAIL) (reach|pending) " "$log" | cut -c 1-240 || tail -n 3 "$log"
  echo "test: FAIL, the check exits $status without failing the row left in $pending"
  failed=$((failed + 1))
fi
used=
pending=

# Area bounds of both levels, on copies with logic cells added or deleted to set the spare share
# The tracker's copy keeps its own used list, so only the area item is judged.
lane_def=${LANE_DEF:-build/lane/final/lane.def}
lane_record=${LANE_RECORD:-build/lane/reports/spares.tsv}
tracker_def=${TRACKER_DEF:-build/tracker/final/tracker.def}
tracker_record=${TRACKER_RECORD:-build/tracker/reports/spares.tsv}
if [ "$level" = lane ]; then
  lane_def=$base
  lane_record=$base_record
else
  tracker_def=$base
  tracker_record=$base_record
fi
pending=$work/area_none.pending
: > "$pending"
area_case() {
  local case_level=$1 def=$2 record=$3 percent=$4 want=$5
  local case=$work/area_${case_level}_$percent
  echo "test: $case_level, area_$percent, spares set to $percent% of the standard-cell area, area should $want"
  if [ ! -s "$def" ] || [ ! -s "$record" ]; then
    echo "test: FAIL, no $case_level layout at $def or no record at $record"
    failed=$((failed + 1))
    return
  fi
  if ! python3 "$edit" "$def" "$case.def" --record-in "$record" --record-out "$case.tsv" area-share "$percent"; then
    echo "test: FAIL, the edit could not be made"
    failed=$((failed + 1))
    return
  fi
  check_level=$case_level check "$case.def" "$case.tsv" "$case.log"
  local status=$?
  if grep -q "^check_spares: $want area  *$(printf '%.2f' "$percent")% = " "$case.log" \
      && { [ "$want" = PASS ] || [ $status -ne 0 ]; }; then
    grep "^check_spares: $want area " "$case.log" | cut -c 1-240
    echo "test: pass, the check exits $status, items failed: $(failed_items "$case.log")"
    passed=$((passed + 1))
  else
    grep -E "^check_spares: (PASS|FAIL) area " "$case.log" | cut -c 1-240 || tail -n 3 "$case.log"
    echo "test: FAIL, the area item does not $want at $percent%"
    failed=$((failed + 1))
  fi
  rm -f "$case.def"
}
area_case lane "$lane_def" "$lane_record" 3.5 FAIL
area_case tracker "$tracker_def" "$tracker_record" 6.5 PASS
area_case tracker "$tracker_def" "$tracker_record" 7.5 FAIL
pending=

# Trial picks: two logic cells take the two spare multiplexers nearest them, and a name that no cell has fails
read -r first_cell second_cell < <(awk '$1 == "-" && $2 !~ /^spare_/ && $2 !~ /^(FILLER|fill|TAP|PHY)/ { print $2 }' \
  <(sed -n '/^COMPONENTS /,/^END COMPONENTS/p' "$base") | sed -n '100p;200p' | tr -d '\\' | paste -sd ' ' -)
picks=$work/${level}_trial.used_spares
log=$work/${level}_trial.log
echo "test: $level, trial_picks, registers $first_cell and $second_cell"
LEVEL=$level DEF=$base TRIAL_REGISTERS="$first_cell $second_cell" TRIAL_USED=$picks timeout 600 \
  python3 scripts/check_spares.py > "$log" 2>&1
status=$?
muxes=$(sed 's/#.*//' "$picks" 2> /dev/null | awk 'NF { print $1 }' | sort -u)
if [ $status -eq 0 ] && [ "$(echo "$muxes" | wc -l)" -eq 2 ] \
    && [ "$(echo "$muxes" | grep -c '^spare_r[0-9]*c[0-9]*_mux[0-9]*$')" -eq 2 ] \
    && grep -q "^check_spares: trial: 2 of [0-9]* spare multiplexers used" "$log"; then
  grep "^check_spares: trial: " "$log" | cut -c 1-240
  echo "test: pass, the pick exits 0 with two multiplexers listed"
  passed=$((passed + 1))
else
  tail -n 3 "$log"
  echo "test: FAIL, the pick exits $status with $(echo "$muxes" | awk 'NF' | wc -l) multiplexers in $picks"
  failed=$((failed + 1))
fi

log=$work/${level}_trial_unknown.log
echo "test: $level, trial_unknown, a register that no cell has"
LEVEL=$level DEF=$base TRIAL_REGISTERS="$first_cell no_such_register[0]" TRIAL_USED=$work/${level}_trial_unknown.used_spares \
  timeout 600 python3 scripts/check_spares.py > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -Fq "trial: no_such_register[0] matches 0 placed cells" "$log" \
    && tail -n 1 "$log" | grep -q "^check_spares: FAIL trial, 1 faults$" \
    && [ ! -e "$work/${level}_trial_unknown.used_spares" ]; then
  grep -F "no_such_register" "$log" | cut -c 1-240
  echo "test: pass, the pick exits $status and writes no list"
  passed=$((passed + 1))
else
  tail -n 3 "$log"
  echo "test: FAIL, the pick exits $status without naming the missing register"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
