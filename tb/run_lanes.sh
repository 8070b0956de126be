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

# A merge tree that tags the buffer bit at its last stage, and lets only the band registers
# keep a capture's records pending, must fail the workload's case of a capture behind held
# records at LANES = 3.
fault=tag_at_last_stage
fault_dir=$out/$fault
rm -rf "$fault_dir"
mkdir -p "$fault_dir"
cp -r rtl "$fault_dir/rtl"
if ! (cd "$fault_dir" && patch -p1 --forward --batch --fuzz=0 \
    < "$root/tests/cases/$fault.patch") > "$fault_dir/patch.log" 2>&1; then
  echo "$fault: tests/cases/$fault.patch does not apply, see $fault_dir/patch.log"
  exit 2
fi
sed -i "s/^  parameter int LANES = [0-9]*\$/  parameter int LANES = 3/" "$fault_dir/rtl/trk_part.sv"
if [ "$(grep -c "^  parameter int LANES = 3\$" "$fault_dir/rtl/trk_part.sv")" != 1 ]; then
  echo "$fault: no single LANES default in its copy of rtl/trk_part.sv"
  exit 2
fi
ls "$fault_dir"/rtl/*.sv > "$fault_dir/rtl.f"

# five builds side by side, one thread each
start=$(date +%s)
pids=""
dirs=""
for lanes in $sizes; do
  dirs="$dirs $out/lanes$lanes"
done
for dir in $dirs "$fault_dir"; do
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
if [ ! -x "$fault_dir/obj/Vtrk_tb" ]; then
  echo "$fault: build failed, see $fault_dir/build.log"
  broken=$((broken + 1))
fi
[ "$broken" -eq 0 ] || exit 2

# one process a size, which makes its runs in turn, and one for the faulty tree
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
timeout 600 "$fault_dir/obj/Vtrk_tb" +test=workload +seed="$seed" +lanes=3 +period_ns=8 \
  > "$fault_dir/workload.log" 2>&1 &
fault_pid=$!
for pid in $pids; do
  wait "$pid"
done
wait "$fault_pid"
fault_status=$?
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

# the faulty tree counts as caught only when the run ends in BENCH FAIL and its first error is
# one of the case's own
log=$fault_dir/workload.log
total=$((total + 1))
first=$(grep -m 1 '^ERROR' "$log")
if [ "$fault_status" -eq 124 ]; then
  verdict="FAIL, timed out"
elif grep -q "watchdog" "$log"; then
  verdict="FAIL, watchdog"
elif ! grep -q "^BENCH FAIL" "$log" || grep -q "^BENCH PASS" "$log"; then
  verdict="FAIL, not caught"
elif ! printf '%s\n' "$first" | grep -q '^ERROR cycle [0-9]*: held records: '; then
  verdict="FAIL, failed for another reason"
else
  verdict=caught
fi
[ "$verdict" = caught ] || failed=$((failed + 1))
printf '%s  workload at lanes 3  %s: %s\n' "$fault" "$verdict" "${first:-no error}"
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
