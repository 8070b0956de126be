#!/usr/bin/env python3
"""Area of the cells that hold repair added between two databases of one level."""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl[hl]|slgcp|lgcp)")
DELAY = re.compile(r"sg13g2_dlygate")


def read_cells(path):
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: not a cell line: {line.strip()}")
            name, master, area, kind, output = fields
            cells[name] = (master, float(area), kind, output)
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="cells of the database before any hold repair")
    parser.add_argument("after", help="cells of the database to check")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the standard cell area")
    parser.add_argument("--report", help="a copy of what is printed")
    parser.add_argument("--eco", help="an ECO's report, whose added registers may be new")
    args = parser.parse_args()
    before = read_cells(args.before)
    after = read_cells(args.after)

    cell_area = sum(area for master, area, kind, output in after.values() if kind not in ("block", "core_spacer"))
    added = {name: cell for name, cell in after.items() if name not in before}
    removed = [name for name in before if name not in after]

    # Hold repair adds no register, so a new one means that the two databases
    # come from different netlists and the comparison says nothing.
    eco = set()
    if args.eco:
        with open(args.eco) as file:
            eco = {line.split()[1] for line in file if line.startswith("added ")}
        if not eco:
            sys.exit(f"hold buffers: {args.eco} lists no added cell")
    registers = sorted(name for name, (master, *rest) in added.items() if SEQUENTIAL.match(master) and name not in eco)
    if registers:
        sys.exit(f"hold buffers: {len(registers)} registers are new, first {registers[0]}: "
                 "the databases do not come from one netlist")

    # Hold cells go by the name that the repair gives them. Delay cells off the
    # clock are counted too, whatever their name, as only hold repair has a use
    # for them.
    hold = {}
    groups = collections.Counter()
    for name, (master, area, kind, output) in added.items():
        if name in eco:
            groups["ECO"] += 1
        elif kind == "core_spacer":
            groups["fill"] += 1
        elif name.startswith("hold") or (DELAY.match(master) and output != "CLOCK"):
            hold[name] = area
        elif output == "CLOCK":
            groups["clock tree"] += 1
        else:
            groups[re.sub(r"[\d_]+$", "", name.split(".")[0]) or "unnamed"] += 1

    if not cell_area:
        sys.exit("hold buffers: no standard cell area")
    hold_area = sum(hold.values())
    share = 100.0 * hold_area / cell_area
    lines = [f"cells {len(after)}, standard cell area {cell_area:.1f} um2; {len(added)} added, {len(removed)} removed",
             f"hold cells {len(hold)}, {hold_area:.1f} um2, {share:.2f}% of the cell area (limit {args.limit}%)"]
    lines += [f"  also added: {count} {group}" for group, count in groups.most_common()]
    verdict = "over the limit" if share >= args.limit else "within the limit"
    lines.append(f"hold buffers: {verdict}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    if share >= args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
