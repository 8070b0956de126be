#!/bin/sh
# usage: tb/run_bench.sh [seed] [run ...], with RANDOM_START=N for a random start state
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench/verilator
seed=${1:-1}
[ $# -gt 0 ] && shift
tests=${*:-"workload mbist resets dr1 dr4 dr6 axi conflicts scan mbist_pdl mbist_pdl_fault tap_update_ir"}
start_options=""
run_options=""
if [ -n "${RANDOM_START:-}" ]; then
  out=$root/build/bench/verilator_random
  start_options="--x-initial unique --x-assign unique"
  run_options="+verilator+rand+reset+2 +verilator+seed+$RANDOM_START"
fi
mkdir -p "$out"
cd "$root" || exit 2

# the memory test's TAP vectors must match their PDL
if ! python3 scripts/pdl_tap.py --check > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  exit 2
fi

# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 --top-module trk_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps $start_options -f sim/bench_models.f rtl/*.sv -f tb/trk_tb.f \
    -Mdir "$out/obj" > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 2
fi

passed=0
failed=0
total=0
for test in $tests; do
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vtrk_tb" +test="$test" +seed="$seed" $run_options +period_ns=8 > "$out/$test.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$out/$test.log" | grep -v '^%Error' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$test.log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  errors=$(grep -c '^ERROR' "$out/$test.log")
  figures=$(grep '^FIGURE' "$out/$test.log" | tr '\n' ' ')
  printf '%-10s %-4s %6.2f s  %4d errors  %s\n' "$test" "$verdict" "$seconds" "$errors" "$figures"
done
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
