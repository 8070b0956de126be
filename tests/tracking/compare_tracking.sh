#!/usr/bin/env bash
# usage: tests/tracking/compare_tracking.sh OUT REVISION ..., revision A first
set -u
out=$1
shift
if [ "${1:-}" != A ] || [ $# -lt 2 ]; then
  echo "tracking: the revisions must be A and at least one later revision, not: $*"
  exit 1
fi
shift
reference=$out/A/records.txt
failed=""
for revision in "$@"; do
  records=$out/$revision/records.txt
  if [ ! -s "$reference" ] || [ ! -s "$records" ]; then
    echo "tracking: records of revision A or $revision missing"
    failed="$failed $revision"
  elif cmp -s "$reference" "$records"; then
    echo "tracking: revision $revision equals revision A in all $(wc -l <"$reference") lines"
  else
    # lines compared by position, the first three differences shown
    awk -v name="$revision" -v lines="$(wc -l <"$reference")" '
      NR == FNR { line[FNR] = $0; next }
      line[FNR] != $0 {
        if (++count <= 3) { print "  A:     " line[FNR]; print "  " name ": " $0 }
      }
      END {
        if (FNR < lines) count += lines - FNR
        print "tracking: revision " name " differs from revision A in " count " of its " FNR " lines, against " lines " of revision A"
      }' "$reference" "$records"
    failed="$failed $revision"
  fi
done
if [ -n "$failed" ]; then
  echo "tracking: not as revision A:$failed"
  exit 1
fi
