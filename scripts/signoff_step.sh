#!/bin/bash
# One sign-off run, held to its verdict line

log=$1
shift
signoff run "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$log")
echo "verdict: $verdict (exit $status)"
[ "$status" -eq 0 ] && echo "$verdict" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"
