#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan")
sys.path.insert(0, BENCH)
from run_shift import LIBERTY, SRAMS, shift_lengths  # noqa: E402
from check_chains import Unreadable  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Writes the file list of the scan shift bench for netlists written from a layout.",
        epilog="Exits 1 when a netlist, the chain lengths or the cell models are missing.")
    parser.add_argument("--level", choices=["trk_part", "trk_top"], required=True)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/scan_stitch")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, and of the partition for the top")
    parser.add_argument("--out", required=True, help="folder for the file list")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        shifts = shift_lengths(args.build, args.level)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"shift files: no chain lengths: {error}")
        return 1
    with open(os.path.join(out, "scan_lengths.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(shifts)};\n")
        handle.write("localparam int SHIFT [CHAINS] = '{" + ", ".join(map(str, shifts)) + "};\n")

    for path in args.netlist:
        if not os.path.exists(path):
            print(f"shift files: no netlist {path}")
            return 1

    # cell models from the typical Liberty; the clock gate comes from the bench folder
    cells = os.path.join(out, "cells.v")
    with open(os.path.join(out, "cells.log"), "w") as log:
        script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"
        code = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(cells):
        print("shift files: the cell models were not written")
        return 1

    defines = ["+define+FUNCTIONAL"]
    if args.level == "trk_top":
        defines.append("+define+SCAN_TOP")
    sources = [os.path.join(BENCH, "scan_shift_tb.sv"), os.path.join(BENCH, "sg13g2_slgcp_1.v"), cells,
               *SRAMS, *map(os.path.abspath, args.netlist)]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join([*defines, f"+incdir+{out}", *sources]) + "\n")
    print(f"shift files: {len(shifts)} chains, longest {max(shifts)} cycles, {out}/files.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
