#!/bin/sh
# usage: tb/run_lanes.sh [seed], with OUT=FOLDER for the builds and logs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/bench/lanes}
seed=${1:-1}
sizes="2 3 4 5"
runs="lanes workload dr6"
cd "$root" || exit 2

# trk_top places trk_part without a parameter, so each size is built from a copy of the
# partition whose LANES default is changed
for lanes in $sizes; do
  dir=$out/lanes$lanes
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "s/^  parameter int LANES = [0-9]*\$/  parameter int LANES = $lanes/" rtl/trk_part.sv \
    > "$dir/trk_part.sv"
  if [ "$(grep -c "^  parameter int LANES = $lanes\$" "$dir/trk_part.sv")" != 1 ]; then
    echo "lanes $lanes: no single LANES default in rtl/trk_part.sv"
    exit 2
  fi
  for file in rtl/*.sv; do
    [ "$file" = rtl/trk_part.sv ] || echo "$file"
  done > "$dir/rtl.f"
  echo "$dir/trk_part.sv" >> "$dir/rtl.f"
done

# four builds side by side, one thread each
start=$(date +%s)
pids=""
for lanes in $sizes; do
  dir=$out/lanes$lanes
  verilator --binary --timing -j 1 --top-module trk_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -f sim/bench_models.f -f "$dir/rtl.f" -f tb/trk_tb.f \
    -Mdir "$dir/obj" > "$dir/build.log" 2>&1 &
  pids="$pids $!"
done
broken=0
for pid in $pids; do
  wait "$pid" || broken=$((broken + 1))
done
echo "builds took $(($(date +%s) - start)) s"
for lanes in $sizes; do
  if [ ! -x "$out/lanes$lanes/obj/Vtrk_tb" ]; then
    echo "lanes $lanes: build failed, see $out/lanes$lanes/build.log"
    broken=$((broken + 1))
  fi
done
[ "$broken" -eq 0 ] || exit 2

# one process a size, which makes its runs in turn
start=$(date +%s)
pids=""
for lanes in $sizes; do
  dir=$out/lanes$lanes
  for run in $runs; do
    "$dir/obj/Vtrk_tb" +test="$run" +seed="$seed" +lanes="$lanes" +period_ns=8 \
      > "$dir/$run.log" 2>&1
  done &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid"
done
echo "runs took $(($(date +%s) - start)) s"

failed=0
total=0
for lanes in $sizes; do
  for run in $runs; do
    log=$out/lanes$lanes/$run.log
    total=$((total + 1))
    last=$(grep -v '^- ' "$log" | grep -v '^%Error' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      verdict=pass
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    errors=$(grep -c '^ERROR' "$log")
    records=$(grep '^summary' "$log" | sed 's/^summary: //')
    printf 'lanes %s  %-8s  %-4s  %4d errors  %s\n' "$lanes" "$run" "$verdict" "$errors" "$records"
  done
done
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
