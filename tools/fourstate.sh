#!/bin/bash
# tools/fourstate.sh LEVEL rtl|netlist FOLDER
set -euo pipefail

level=$1
view=$2
out=$3
cpus=${CPUS:-12-14}
threads=${THREADS:-4}
build=${BUILD:-build}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# kit models: cells that the RTL instantiates and every cell of a netlist
{
    echo "+define+FUNCTIONAL"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
} >"$out/files.f"

if [[ $view == rtl ]]; then
    # TOP_DESIGN names another top's design description (revision B's)
    design=$([[ $level == trk_top ]] && echo "${TOP_DESIGN:-design.json}" || echo "designs/$level.json")
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" >>"$out/files.f"
else
    # the top's netlist holds the partition as a black box, filled by the partition's own netlist
    [[ $level == trk_top ]] && echo "$build/trk_part/synth/trk_part.v" >>"$out/files.f"
    echo "$build/$level/synth/$level.v" >>"$out/files.f"
fi
echo "tests/fourstate/${level}_fourstate_tb.sv" >>"$out/files.f"

status=0
taskset -c "$cpus" poppy sim -f "$out/files.f" --top "${level}_fourstate_tb" --seed 1 --threads "$threads" \
    --timescale 1ns/1ps -nospecify >"$out/sim.log" 2>&1 || status=$?
grep -E "fourstate|Error|error" "$out/sim.log" | head -20 || true

# Only an exit of 0 that ends on the bench's own pass line passes.
if [[ $status -ne 0 ]] || [[ $(tail -1 "$out/sim.log") != "FOURSTATE PASS" ]]; then
    echo "fourstate: $level $view failed (exit $status, $out/sim.log)"
    exit 1
fi
echo "fourstate: $level $view passed"
