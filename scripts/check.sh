#!/usr/bin/env bash
# Runs every check of a landing in order and stops on none: each step is a make
# target, and a failing step counts as a listed miss only when signoff/pending
# names it as a key of its own (no colon).
set -u
cd "$(dirname "$0")/.."

# TOP_STAGE=place stops the top at placement; the checks that read its layout
# follow the same stage.
top_stage=${TOP_STAGE:-final}
export CHECK_STAGE_trk_top=$top_stage

steps=(
  lint
  model
  unit
  test-scripts
  lanes
  function-trk_part
  function-trk_top
  "flow-trk_part STAGE=final"
  "flow-trk_top STAGE=$top_stage"
  check-floorplan
  check-chains
  early-trk_part
  early-trk_top
  equivalence-trk_part
  equivalence-trk_top
  fourstate
  check-skew-trk_part
  check-skew-trk_top
  check-hold-buffers-trk_part
  check-hold-buffers-trk_top
  routed-slack-trk_part
  routed-supply-trk_part
  routed-nets-trk_part
  test-routed-report
)
if [ "$top_stage" = final ]; then
  steps+=(routed-slack-trk_top routed-supply-trk_top routed-nets-trk_top handoff)
  # Revisions B and C of the top: each ECO on the routed top before it, its
  # bench on the patched RTL and the proof of its layout, revision B's
  # [frozen] exceptions against its ECO's removed cells, revision C's mask
  # check against revision B, and the routed checks of both. Their coverage,
  # mutants and other own checks, and the tracking check, run in make
  # signoff only.
  steps+=(function-revision-b equivalence-revision-b frozen-except-revision-b function-revision-c equivalence-revision-c masks-revision-c)
  for revision in b c; do
    steps+=("routed-slack-revision-$revision" "routed-supply-revision-$revision" "routed-nets-revision-$revision")
  done
fi

log=build/check
mkdir -p "$log"
passed=0
failed=0
listed=0
for step in "${steps[@]}"; do
  name=${step%% *}
  start=$(date +%s)
  # shellcheck disable=SC2086
  if make --no-print-directory $step >"$log/$name.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  elif grep -qE "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    result="listed miss"
    listed=$((listed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-12s %5ds  %s\n' "$name" "$result" "$(( $(date +%s) - start ))" "$log/$name.log"
  if [ "$result" = FAIL ]; then
    tail -20 "$log/$name.log" | sed 's/^/    /'
  fi
done

echo "listed misses: $listed (signoff/pending gives each one's figure and reason)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
