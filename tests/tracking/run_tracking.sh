#!/usr/bin/env bash
# usage: tests/tracking/run_tracking.sh NAME SOURCE OUT, with CPUS, SECONDS_LIMIT
# and DEFINES; SOURCE holds the revision's rtl/
set -u
cd "$(dirname "$0")/../.." || exit 2
name=$1
source=$2
out=$3
cpus=${CPUS:?CPUS not set}
seconds=${SECONDS_LIMIT:-300}
defines=${DEFINES:-}
mkdir -p "$out"
rm -f "$out/records.txt"

rtl=$(ls "$source"/rtl/*.sv 2>/dev/null)
if [ -z "$rtl" ]; then
  echo "$name: no RTL in $source/rtl"
  exit 2
fi

# the simulator is built again only when its inputs change
# shellcheck disable=SC2086
{ sha256sum $rtl tests/tracking/tracking_tb.sv "$0" sim/kit_models.f; echo "$defines"; verilator --version; } \
  >"$out/inputs.sha.new"
if [ -x "$out/obj/Vtracking_tb" ] && cmp -s "$out/inputs.sha.new" "$out/inputs.sha"; then
  rm "$out/inputs.sha.new"
else
  rm -rf "$out/obj" "$out/inputs.sha"
  start=$(date +%s)
  # shellcheck disable=SC2086
  if ! taskset -c "$cpus" verilator --binary --timing -j 4 --top-module tracking_tb -Wno-fatal -Wno-lint \
      -Wno-style --timescale 1ns/1ps $defines -f sim/kit_models.f $rtl tests/tracking/tracking_tb.sv \
      -Mdir "$out/obj" >"$out/build.log" 2>&1; then
    echo "$name: build failed, see $out/build.log"
    exit 2
  fi
  mv "$out/inputs.sha.new" "$out/inputs.sha"
  echo "$name: built in $(( $(date +%s) - start )) s"
fi

start=$(date +%s.%N)
timeout "$seconds" taskset -c "$cpus" "$out/obj/Vtracking_tb" >"$out/run.log" 2>&1
status=$?
run_seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "$name: time-out after $seconds s, see $out/run.log"
  exit 1
elif [ "$status" -ne 0 ] || [ "$last" != "TRACKING DONE" ] \
    || grep -qE '^ERROR|^%Error|^%Fatal|TRACKING FAIL' "$out/run.log"; then
  echo "$name: run failed (exit $status), see $out/run.log"
  grep -E '^ERROR|^%Error|^%Fatal|TRACKING FAIL' "$out/run.log" | head -5 | sed 's/^/    /'
  exit 1
fi

# The kind is bits 63:62 of the first beat, so the first hex digit of the
# record's first beat gives it. The least counts follow the channels in CAPS
# (bits 15:8): three tracking records and one snapshot record a channel, three
# passes of four results, and the state of every channel.
grep -E '^(record|register|irq) ' "$out/run.log" >"$out/records.txt.new"
caps=$(awk '$1 == "register" && $3 == "CAPS" { print $4 }' "$out/records.txt.new")
channels=$(( 16#${caps:-0} >> 8 & 255 ))
tracking=$(grep -cE '^record [0-9]+ [4-7]' "$out/records.txt.new")
snapshot=$(grep -cE '^record [0-9]+ [89ab]' "$out/records.txt.new")
replay=$(grep -cE '^record [0-9]+ [c-f]' "$out/records.txt.new")
registers=$(grep -c '^register ' "$out/records.txt.new")
echo "$name: $tracking tracking, $snapshot snapshot and $replay replay records, $registers register reads," \
  "$channels channels, run $run_seconds s"
if [ "$channels" -lt 32 ] || [ "$tracking" -lt $((3 * channels)) ] || [ "$snapshot" -lt "$channels" ] \
    || [ "$replay" -lt 12 ] || [ "$registers" -lt $((4 * channels)) ]; then
  echo "$name: too few records for $channels channels"
  exit 1
fi
mv "$out/records.txt.new" "$out/records.txt"
