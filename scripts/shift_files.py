#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan")
sys.path.insert(0, BENCH)
from run_shift import LIBERTY, SRAMS, chain_file, write_bench_chains  # noqa: E402


def write_file_list(out, level, bench, netlists):
    """Cell models and file list of a scan bench in OUT; returns what went wrong, or None."""
    for path in netlists:
        if not os.path.exists(path):
            return f"no netlist {path}"

    # cell models from the typical Liberty; the clock gate comes from the bench folder
    cells = os.path.join(out, "cells.v")
    with open(os.path.join(out, "cells.log"), "w") as log:
        script = f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"
        code = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(cells):
        return "the cell models were not written"

    defines = ["+define+FUNCTIONAL"]
    if level == "trk_top":
        defines.append("+define+SCAN_TOP")
    sources = [bench, os.path.join(BENCH, "sg13g2_slgcp_1.v"), cells, *SRAMS, *map(os.path.abspath, netlists)]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join([*defines, f"+incdir+{out}", *sources]) + "\n")
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Writes the file list of the scan shift bench for netlists written from a layout.",
        epilog="Exits 1 when a netlist, the cell models or the chain file are missing, and when the chain file "
               "cannot be read.")
    parser.add_argument("--level", choices=["trk_part", "trk_top"], required=True)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/views")
    parser.add_argument("--chains", help="chain file of the level, by default BUILD/LEVEL/views/LEVEL_chains.txt")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, and of the partition for the top")
    parser.add_argument("--out", required=True, help="folder for the file list")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        shifts = write_bench_chains(args.chains or chain_file(args.build, args.level), args.level, out)
    except (OSError, ValueError) as error:
        print(f"shift files: no chains: {error}")
        return 1

    error = write_file_list(out, args.level, os.path.join(BENCH, "scan_shift_tb.sv"), args.netlist)
    if error:
        print(f"shift files: {error}")
        return 1
    print(f"shift files: {len(shifts)} chains, longest {max(shifts)} cycles, {out}/files.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
