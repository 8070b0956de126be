#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_chains import Unreadable, read_chains  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAMS = [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]


def shift_lengths(build, level):
    """Shift cycles of every chain seen at the level's ports, in port order."""
    _, part = read_chains(os.path.join(build, "trk_part", "scan_stitch", "trk_part.chains"))
    part = {chain["index"]: chain["shift"] for chain in part}
    if level == "trk_part":
        return [part[j] for j in range(3)]
    _, top = read_chains(os.path.join(build, "trk_top", "scan_stitch", "trk_top.chains"))
    top = {chain["index"]: chain["shift"] for chain in top}
    return [top[c] for c in range(4)] + [part[j] for j in range(3)] * 4


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(
        description="Shifts a random pattern through every scan chain of a level's netlist.",
        epilog="Exits 1 when a chain's output is wrong, and when the netlist cannot be built or run.")
    parser.add_argument("--level", choices=["trk_part", "trk_top"], required=True)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/scan_stitch")
    parser.add_argument("--out", default="build/scan/sim", help="folder for the simulation build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list-only", action="store_true",
                        help="write the chain lengths and the file list, and run nothing")
    args = parser.parse_args()

    out = os.path.abspath(os.path.join(args.out, args.level))
    os.makedirs(out, exist_ok=True)
    try:
        shifts = shift_lengths(args.build, args.level)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"scan shift: no chain lengths: {error}")
        return 1
    with open(os.path.join(out, "scan_lengths.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(shifts)};\n")
        handle.write("localparam int SHIFT [CHAINS] = '{" + ", ".join(map(str, shifts)) + "};\n")

    # cell models from Liberty, less the clock gate
    cells = os.path.join(args.out, "cells.v")
    if not os.path.exists(cells):
        code = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                    f"write_verilog -noattr {cells}"], os.path.join(args.out, "cells.log"))
        if code != 0:
            print("scan shift: the cell models were not written")
            return 1

    netlists = [os.path.join(args.build, "trk_part", "scan_stitch", "trk_part.v")]
    defines = ["+define+FUNCTIONAL"]
    if args.level == "trk_top":
        netlists.append(os.path.join(args.build, "trk_top", "scan_stitch", "trk_top.v"))
        defines.append("+define+SCAN_TOP")
    for path in netlists:
        if not os.path.exists(path):
            print(f"scan shift: no netlist {path}")
            return 1

    # The file list also serves any other simulator that reads one.
    sources = [os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "sg13g2_slgcp_1.v"),
               cells, *SRAMS, *netlists]
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([*defines, f"+incdir+{out}", *map(os.path.abspath, sources)]) + "\n")
    if args.list_only:
        print(f"scan shift: {files} written")
        return 0

    # Verilator, two-state with random start values, since the flops
    # start unknown and the first outputs of each chain are not compared
    command = ["verilator", "--binary", "--timing", "-j", "4", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               "--Mdir", os.path.join(out, "obj"), "-o", "scan_shift", "-f", files]
    if run(command, os.path.join(out, "build.log")) != 0:
        print(f"scan shift: the bench did not build, see {out}/build.log")
        return 1

    log = os.path.join(out, "run.log")
    code = run([os.path.join(out, "obj", "scan_shift"), "+verilator+rand+reset+2",
                f"+verilator+seed+{args.seed}"], log)
    with open(log) as handle:
        text = handle.read()
    print(text.strip())
    if code != 0 or f"scan shift: {len(shifts)} chains passed" not in text:
        print(f"scan shift: {args.level} FAILED")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
