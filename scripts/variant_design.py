#!/usr/bin/env python3
"""Design description of a configuration: the committed one with the define that selects it.

At LANES = 3, the RTL's own value, no define is added. With --prefix the
source and bench paths lead into a copy of the sources (revision B's).
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="committed design description")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--prefix", default="", help="folder of a copy of the sources, with its slash")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 2 <= args.lanes <= 5:
        sys.exit(f"LANES {args.lanes} is outside 2 to 5")
    with open(args.design) as source:
        design = json.load(source)
    if "defines" in design:
        sys.exit(f"{args.design} already has defines")
    if args.lanes != 3:
        design["defines"] = {"TRK_LANES": str(args.lanes)}
    if args.prefix:
        design["files"] = [args.prefix + name for name in design["files"]]
        design["bench"]["files"] = [args.prefix + name for name in design["bench"]["files"]]
        design["model"] = args.prefix + design["model"]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
