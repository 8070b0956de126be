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
out=${BUILD:-build}/checks/$check/$top
mkdir -p "$out"

# one session for each mode and corner, as sign-off times them
failed=()
for mode in ${MODES:-func shift capture mbist}; do
    for corner in slow fast; do
        status=0
        FOLDERS=$folders MODE=$mode CORNER=$corner REPORT=$out/${mode}_$corner.rpt \
            taskset -c "$cpus" laypnr -exit "flow/checks/$check.tcl" >"$out/${mode}_$corner.log" 2>&1 || status=$?
        if [[ $status -ne 0 ]]; then
            failed+=("$mode/$corner")
            grep -E "^Error" "$out/${mode}_$corner.log" || tail -1 "$out/${mode}_$corner.log"
        fi
        [[ -f $out/${mode}_$corner.rpt ]] && head -1 "$out/${mode}_$corner.rpt"
    done
done

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "$check: ${stages%, } failed in ${failed[*]}"
    exit 1
fi
echo "$check: ${stages%, } passed in every mode at both corners"
