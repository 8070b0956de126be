#!/usr/bin/env bash
# usage: tests/unit/run_unit.sh OUT, with EVENT_SIMULATOR set to the event
# simulator's command line, EVENT_ERRORS to the start of its error lines, CPUS
# and THREADS
set -u
cd "$(dirname "$0")/../.." || exit 2
out=$1
cpus=${CPUS:?CPUS not set}
threads=${THREADS:-2}
if [ -z "${EVENT_SIMULATOR:-}" ] || [ -z "${EVENT_ERRORS:-}" ]; then
  echo "EVENT_SIMULATOR or EVENT_ERRORS not set"
  exit 2
fi
mkdir -p "$out"

# bench, plusargs, pass line
runs=(
  "trk_aes_tb|+seed=1|^trk_aes_tb: [0-9]+ passed, 0 failed$"
  "trk_lane_tb||^lane bench: [0-9]+ checks, 0 failed$"
  "trk_march_tb|+test=pass|^BENCH PASS$"
  "trk_march_tb|+test=stuck0|^BENCH PASS$"
  "trk_march_tb|+test=stuck1|^BENCH PASS$"
  "trk_march_tb|+test=address|^BENCH PASS$"
  "trk_part_tb||^trk_part_tb: [0-9]+ passed, 0 failed$"
  "trk_tap_tb|+test=tap|^BENCH PASS$"
  "trk_tap_tb|+test=system|^BENCH PASS$"
  "trk_tap_tb|+test=clocks|^BENCH PASS$"
  "trk_tap_tb|+test=status_reset|^BENCH PASS$"
  "trk_top_smoke_tb||^trk_top_smoke: [0-9]+ passed, 0 failed$"
)

failure_words="BENCH FAIL|^FAIL |[1-9][0-9]* failed|watchdog|time-out|^%Error|^%Fatal|$EVENT_ERRORS"
run_seconds=300
build_seconds=900
passed=0
failed=0

report() {
  printf '%-9s %-17s %-14s %-5s %5ds  %s\n' "$1" "$2" "${3:--}" "$4" "$5" "$6"
  if [ "$4" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    { grep -E "$failure_words" "$6" || tail -2 "$6"; } 2>/dev/null | head -5 | sed 's/^/    /'
  fi
}

# A run passes on exit 0 with its pass line and none of the failure words.
verdict() {
  local status=$1 log=$2 pass_line=$3
  if [ "$status" -eq 124 ]; then
    echo time-out
  elif [ "$status" -ne 0 ] || grep -qE "$failure_words" "$log" || ! grep -qE "$pass_line" "$log"; then
    echo FAIL
  else
    echo pass
  fi
}

# Verilator
built=""
for run in "${runs[@]}"; do
  IFS='|' read -r bench plusargs pass_line <<<"$run"
  folder=$out/verilator/$bench
  mkdir -p "$folder"
  if [[ " $built " != *" $bench "* ]]; then
    built="$built $bench"
    start=$(date +%s)
    timeout "$build_seconds" taskset -c "$cpus" verilator --binary --timing -j "$threads" \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module "$bench" \
      -Mdir "$folder/obj" -f "tests/unit/$bench.f" >"$folder/build.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -x "$folder/obj/V$bench" ]; then
      report verilator "$bench" build FAIL $(( $(date +%s) - start )) "$folder/build.log"
      continue
    fi
    printf '%-9s %-17s %-14s %-5s %5ds  %s\n' verilator "$bench" build built \
      $(( $(date +%s) - start )) "$folder/build.log"
  fi
  log=$folder/run${plusargs:+_${plusargs#*=}}.log
  if [ ! -x "$folder/obj/V$bench" ]; then
    echo "no build of $bench" >"$log"
    report verilator "$bench" "$plusargs" FAIL 0 "$log"
    continue
  fi
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$run_seconds" taskset -c "$cpus" "$folder/obj/V$bench" $plusargs >"$log" 2>&1
  status=$?
  report verilator "$bench" "$plusargs" "$(verdict "$status" "$log" "$pass_line")" \
    $(( $(date +%s) - start )) "$log"
done

# event simulator
event_sim() {
  # shellcheck disable=SC2086
  timeout "$run_seconds" $EVENT_SIMULATOR "$@"
}

for run in "${runs[@]}"; do
  IFS='|' read -r bench plusargs pass_line <<<"$run"
  folder=$out/event/$bench
  mkdir -p "$folder"
  log=$folder/run${plusargs:+_${plusargs#*=}}.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  event_sim -f "tests/unit/$bench.f" --top "$bench" $plusargs >"$log" 2>&1
  status=$?
  report event "$bench" "$plusargs" "$(verdict "$status" "$log" "$pass_line")" \
    $(( $(date +%s) - start )) "$log"
done

# Each copy of the clock and reset unit below carries one aclk fault, and the
# clocks run must fail on it with an aclk edge error. A fault whose edit no
# longer applies fails as well, and so does a run that ends for another
# reason, such as a build error.
faults=(
  "closed|s/\.enable\( *\)(aclk_phase | ~rst_core_n)/.enable\1(aclk_phase)/"
  "early|s/\.enable\( *\)(aclk_phase | ~rst_core_n)/.enable\1(aclk_phase | ~u_rst_core_sync.stage)/"
  "undivided|s/\.test_enable\( *\)(scan_en)/.test_enable\1(1'b1)/"
)
folder=$out/event/aclk_faults
mkdir -p "$folder"
for fault in "${faults[@]}"; do
  IFS='|' read -r name edit <<<"$fault"
  copy=$folder/trk_clk_rst_$name.sv
  log=$folder/$name.log
  start=$(date +%s)
  sed "$edit" rtl/trk_clk_rst.sv >"$copy"
  if cmp -s rtl/trk_clk_rst.sv "$copy"; then
    echo "the edit of fault $name no longer applies to rtl/trk_clk_rst.sv" >"$log"
    report event "aclk fault" "$name" FAIL $(( $(date +%s) - start )) "$log"
    continue
  fi
  sed "s#^rtl/trk_clk_rst.sv\$#$copy#" tests/unit/trk_tap_tb.f >"$folder/$name.f"
  if ! grep -qxF "$copy" "$folder/$name.f"; then
    echo "tests/unit/trk_tap_tb.f names no rtl/trk_clk_rst.sv to replace" >"$log"
    report event "aclk fault" "$name" FAIL $(( $(date +%s) - start )) "$log"
    continue
  fi
  event_sim -f "$folder/$name.f" --top trk_tap_tb +test=clocks >"$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "BENCH FAIL" "$log" \
      && grep -qE "aclk edge (missing|present)" "$log"; then
    report event "aclk fault" "$name" pass $(( $(date +%s) - start )) "$log"
    grep -m 1 -E "aclk edge (missing|present)" "$log" | sed 's/^/    caught: /'
  else
    echo "fault $name not caught by the clocks run" >>"$log"
    report event "aclk fault" "$name" FAIL $(( $(date +%s) - start )) "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
