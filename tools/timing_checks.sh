#!/bin/bash
# tools/timing_checks.sh skew|flat_timing FOLDER.., one folder of timing inputs
# for each level (build/checks/timing/LEVEL/STAGE), the top level last
set -uo pipefail

check=$1
shift
folders="$*"
top=$(basename "$(dirname "${!#}")")
stages=$(for folder in "$@"; do echo -n "$(basename "$(dirname "$folder")") $(basename "$folder"), "; done)
cpus=${CPUS:-12-14}
corners=${TIMING_CORNERS:-slow fast}
out=${CHECKS:-${BUILD:-build}/checks}/$check/$top
mkdir -p "$out"

# one session for each mode and corner, as sign-off times them
failed=()
for mode in ${MODES:-func shift capture mbist}; do
    for corner in $corners; do
        report=$out/${mode}_$corner.rpt
        log=$out/${mode}_$corner.log
        rm -f "$report"
        status=0
        FOLDERS=$folders MODE=$mode CORNER=$corner REPORT=$report \
            taskset -c "$cpus" laypnr -exit "flow/checks/$check.tcl" >"$log" 2>&1 || status=$?
        if [[ $status -ne 0 ]]; then
            failed+=("$mode/$corner")
            grep -E "^(Error|\[ERROR)" "$log" || tail -1 "$log"
        elif [[ ! -s $report ]]; then
            failed+=("$mode/$corner")
            echo "$check: no report in $mode at the $corner corner"
        fi
        [[ -s $report ]] && head -1 "$report"
    done
done

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "$check: ${stages%, } failed in ${failed[*]}"
    exit 1
fi
echo "$check: ${stages%, } passed in every mode at the ${corners// /, } corners"
