#!/usr/bin/env bash
# Runs every check of a landing in order and stops on none: each step is a make
# target, and a failing step counts as a listed miss only when signoff/pending
# names it as a key of its own (no colon).
set -u
cd "$(dirname "$0")/.."

steps=(
  lint
  model
  function-trk_part
  function-trk_top
  place
  check-floorplan
  check-chains
  early-trk_part
  early-trk_top
  equivalence-trk_part
  equivalence-trk_top
)
if [ -f flow/route.mk ]; then
  steps+=(route check-route)
fi

log=build/check
mkdir -p "$log"
passed=0
failed=0
listed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log/$step.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  elif grep -qE "^$step[[:space:]]" signoff/pending 2>/dev/null; then
    result="listed miss"
    listed=$((listed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-12s %5ds  %s\n' "$step" "$result" "$(( $(date +%s) - start ))" "$log/$step.log"
  if [ "$result" = FAIL ]; then
    tail -20 "$log/$step.log" | sed 's/^/    /'
  fi
done

echo "listed misses: $listed (signoff/pending gives each one's figure and reason)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
