#!/usr/bin/env python3
"""Copy a flat netlist with each spare flop that an ECO took named after the
register that it holds, as the ECO records' 'used' lines give them, so that a
proof pairs the registers by name. Only the instance names change."""
import argparse
import re
import sys


def read_records(paths):
    names = {}
    for path in paths:
        taken = 0
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "used" and "sdfrbp" in fields[1]:
                    names[fields[1]] = fields[2].replace("\\", "")
                    taken += 1
        if taken == 0:
            raise ValueError(f"{path} names no spare flop that its ECO took")
    return names


def rename(text, names):
    for spare, register in names.items():
        pattern = re.compile(r"^(\s*sg13g2_sdfrbpq?_\d+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            raise ValueError(f"spare {spare} is instantiated {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("records", nargs="+", help="ECO records (eco.rpt)")
    args = parser.parse_args()
    try:
        names = read_records(args.records)
        with open(args.netlist) as handle:
            text = rename(handle.read(), names)
    except (OSError, ValueError) as error:
        print(f"rename spares: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"rename spares: {len(names)} spare flops named after their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
