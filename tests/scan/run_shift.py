#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAMS = [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]
CHAIN = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) lockups (\d+) shift (\d+)$")
CELL = re.compile(r"^(\d+) (\d+) (\S+) (\S+) (rise|fall|low) (flop|lockup) (sram|-)$")


class ChainFileError(ValueError):
    pass


def chain_file(build, level):
    return os.path.join(build, level, "views", f"{level}_chains.txt")


def read_chain_file(path, level):
    """Chains of the test flow's chain file, with their cells in order."""
    chains = []
    written = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text or text.startswith("#"):
                continue
            if written is None:
                if text != f"level {level}":
                    raise ChainFileError(f"{where}: not the chain file of {level}")
                written = level
                continue
            match = CHAIN.match(text)
            if match:
                index, scan_in, scan_out, length, lockups, shift = map(int, match.groups())
                if index != len(chains):
                    raise ChainFileError(f"{where}: chain {index} out of order")
                chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "length": length,
                               "lockups": lockups, "shift": shift, "cells": []})
                continue
            match = CELL.match(text)
            if not match or not chains or int(match.group(1)) != chains[-1]["index"]:
                raise ChainFileError(f"{where}: unparsed line")
            chain = chains[-1]
            position, path_name, edge, kind = int(match.group(2)), match.group(3), match.group(5), match.group(6)
            if position != len(chain["cells"]):
                raise ChainFileError(f"{where}: position {position} out of order")
            chain["cells"].append((path_name, edge, kind))
    if written is None or not chains:
        raise ChainFileError(f"{path}: no chains")
    for chain in chains:
        flops = sum(1 for _, _, kind in chain["cells"] if kind == "flop")
        lockups = sum(1 for _, _, kind in chain["cells"] if kind == "lockup")
        if (flops, lockups) != (chain["length"], chain["lockups"]):
            raise ChainFileError(f"{path}: chain {chain['index']} holds {flops} flops and {lockups} lockups, "
                                 f"written {chain['length']} and {chain['lockups']}")
    ports = sorted(chain["scan_in"] for chain in chains), sorted(chain["scan_out"] for chain in chains)
    if ports != (list(range(len(chains))), list(range(len(chains)))):
        raise ChainFileError(f"{path}: the chains do not take each scan port once")
    return chains


def output_pin(path_name):
    """Hierarchical name of a cell's output in the bench."""
    parts = path_name.split("/")
    return "dut." + "".join(f"{part}." for part in parts[:-1]) + f"\\{parts[-1]} .Q"


def write_bench_chains(path, level, out):
    """Ports and shift cycles of each chain, and every cell with its output and shift stage."""
    chains = read_chain_file(path, level)
    cells = []
    for chain in chains:
        stage = 0
        for position, (path_name, edge, kind) in enumerate(chain["cells"]):
            if kind == "flop" and edge == "rise":
                stage += 1
            cells.append((chain["index"], position, stage, path_name))
    shifts = [chain["shift"] for chain in chains]

    # a few values a line, since Verilator limits the tokens of one line
    def array(name, values):
        rows = [", ".join(map(str, values[i:i + 32])) for i in range(0, len(values), 32)]
        return f"localparam int {name} [{len(values)}] = '{{\n  " + ",\n  ".join(rows) + "};\n"

    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(array("SHIFT", shifts))
        handle.write(array("SCAN_IN", [chain["scan_in"] for chain in chains]))
        handle.write(array("SCAN_OUT", [chain["scan_out"] for chain in chains]))
        handle.write(f"localparam int CELLS = {len(cells)};\n")
        handle.write(array("CELL_CHAIN", [cell[0] for cell in cells]))
        handle.write(array("CELL_POSITION", [cell[1] for cell in cells]))
        handle.write(array("CELL_STAGE", [cell[2] for cell in cells]))
        handle.write("wire cell_value [CELLS];\n")
        for i, cell in enumerate(cells):
            handle.write(f"assign cell_value[{i}] = {output_pin(cell[3])};\n")
    return shifts


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(
        description="Shifts a random pattern through every scan chain of a level's netlist.",
        epilog="Exits 1 when a chain's output is wrong, and when the netlist cannot be built or run.")
    parser.add_argument("--level", choices=["trk_part", "trk_top"], required=True)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/scan_stitch and LEVEL/views")
    parser.add_argument("--chains", help="chain file of the level, by default BUILD/LEVEL/views/LEVEL_chains.txt")
    parser.add_argument("--out", default="build/scan/sim", help="folder for the simulation build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list-only", action="store_true",
                        help="write the chain view of the bench and the file list, and run nothing")
    args = parser.parse_args()

    out = os.path.abspath(os.path.join(args.out, args.level))
    os.makedirs(out, exist_ok=True)
    try:
        shifts = write_bench_chains(args.chains or chain_file(args.build, args.level), args.level, out)
    except (OSError, ValueError) as error:
        print(f"scan shift: no chains: {error}")
        return 1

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
