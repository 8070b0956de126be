#!/bin/bash
# tools/equivalence.sh LEVEL SOURCE FOLDER, SOURCE a database (.odb) or a netlist (.v)
set -euo pipefail

level=$1
source=$2
cpus=${CPUS:-12-14}
threads=${THREADS:-4}
budget=${BUDGET:-1800}
lanes=${LANES:-3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2

# The checker refuses a path through a symbolic link and inputs in the folder
# it runs in, so it runs in the real folder with its inputs in in/.
work=$(realpath -m "$3")
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

if [[ $source == *.odb ]]; then
    DATABASE=$source NETLIST=$work/in/layout.v taskset -c "$cpus" laypnr -exit flow/checks/netlist.tcl \
        >"$work/netlist.log" 2>&1
else
    cp "$source" "$work/in/layout.v"
fi

# The spare flops that the ECOs of SPARE_RECORDS took are named after the
# registers they hold: with their spare names the checker paired none of them.
if [[ -n ${SPARE_RECORDS:-} ]]; then
    # shellcheck disable=SC2086
    python3 scripts/rename_spares.py "$work/in/layout.v" "$work/in/renamed.v" $SPARE_RECORDS
    mv "$work/in/renamed.v" "$work/in/layout.v"
fi

# scan outputs are compared in neither design
python3 scripts/remove_ports.py "$work/in/layout.v" "$work/in/netlist.v" --module "$level" scan_out

# An ECO's layout keeps the structure of the earlier synthesis in its
# unchanged logic, which the hints of the new synthesis do not follow, and
# the search found no relation in 30 minutes. With SYNTHESIZED_NETLIST
# naming the new synthesized netlist, that netlist is proved against the
# RTL, and then the layout against that netlist, without hints.
candidate=in/netlist.v
if [[ -n ${SYNTHESIZED_NETLIST:-} ]]; then
    python3 scripts/remove_ports.py "$SYNTHESIZED_NETLIST" "$work/in/synthesis.v" --module "$level" scan_out
    candidate=in/synthesis.v
fi

libraries=(
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
# The resets are held for the specification's shortest reset of 8 cycles.
# Without them a changed gate was seen to end undecided, not as a difference.
# TOP_DESIGN names another top's design description (revision B's).
if [[ $level == trk_top ]]; then
    design=${TOP_DESIGN:-design.json}
    clocks="['clk', 'tap_tck']"
    resets="{rst_n: 0, tap_trst_n: 0}"
    # with two clocks the pulse rule is off, so glitches and the tck crossings go unjudged
    control_rule=off
    options=(--blackbox trk_part)
else
    design=designs/$level.json
    clocks="['clk']"
    resets="{rst_n: 0}"
    control_rule=on
    options=(-G "LANES=$lanes")
fi
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")

for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
taskset -c "$cpus" gatesyn ref --top "$level" "${options[@]}" \
    --remove-port scan_out --findings "$work/in/findings.txt" --threads "$threads" \
    -o "$work/in/reference.v" "${files[@]}" >"$work/reference.log" 2>&1

# Where the reference holds an x (a read past the end of an array, say), the
# netlist may take any value there, so such a finding makes x a don't-care.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

cat >"$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['$candidate', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
reset: $resets
reset_cycles: 8
golden_x: $golden_x
coarse_cells: true
clock: $clocks
control_rule: $control_rule
constants: {scan_en: 0, scan_mode: 0}
hints: ['$(realpath "$root/${BUILD:-build}/$level/synth/stages")']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: equivalence.log
JOB

# verdict STATUS WHAT AGAINST
verdict() {
    case $1 in
        0) echo "equivalence: $2 proved equal to $3" ;;
        1) echo "equivalence: $2 differs from $3 (report.json)" ;;
        2) echo "equivalence: $2 undecided against $3, which fails" ;;
        *) echo "equivalence: the checker could not run on $2 (exit $1)" ;;
    esac
}

cd "$work"
status=0
taskset -c "$cpus" eqcheck --config job.yaml >run.log 2>&1 || status=$?
tail -5 run.log
if [[ -z ${SYNTHESIZED_NETLIST:-} ]]; then
    verdict $status "$level" "its RTL"
    exit $status
fi
verdict $status "$level's synthesized netlist" "its RTL"
[[ $status -eq 0 ]] || exit $status

mkdir -p layout/in
cp in/synthesis.v in/netlist.v in/reference.v.boxes layout/in/
sed -e "s|'$candidate'|'in/netlist.v'|" -e "s|'in/reference.v',|'in/synthesis.v',|" \
    -e '/^golden_x:/d' -e '/^hints:/d' job.yaml >layout/job.yaml
cd layout
taskset -c "$cpus" eqcheck --config job.yaml >run.log 2>&1 || status=$?
tail -5 run.log
verdict $status "$level's layout" "its synthesized netlist"
exit $status
