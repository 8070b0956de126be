#!/usr/bin/env python3
"""Checks that a revision's [frozen] exceptions are the cells that its ECO
removed, as the ECO's report lists them: no more and no fewer.

The sign-off configuration of revision B names under [frozen] except the
cells of revision A that the ECO takes away. Those depend on the layout that
the ECO starts from, so a rebuilt base can leave the list stale; this check
finds that before the sign-off run does.

Exit 0 when the two sets are equal, 1 when they differ, and 2 when a file is
missing, has no [frozen] except list, or holds a line that is not understood.
"""
import argparse
import sys
import tomllib


def removed_cells(path):
    removed = []
    counted = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "cells_removed":
                counted = int(words[1])
            elif words[0] == "removed":
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                removed.append(words[1])
            elif words[0] not in ("cells_added", "nets_rerouted", "added", "used", "rerouted"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if counted is None:
        raise ValueError(f"{path}: no cells_removed line")
    if counted != len(removed):
        raise ValueError(f"{path}: cells_removed {counted}, but {len(removed)} removed lines")
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration with [frozen] except")
    parser.add_argument("--eco", required=True, help="the ECO's report (eco.rpt)")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        excepted = config["frozen"]["except"]
        removed = removed_cells(args.eco)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_frozen_except: cannot check: {error!r}")
        return 2
    missing = sorted(set(removed) - set(excepted))
    extra = sorted(set(excepted) - set(removed))
    for name in missing:
        print(f"check_frozen_except: {name} removed by the ECO but not under except in {args.config}")
    for name in extra:
        print(f"check_frozen_except: {name} under except in {args.config} but not removed by the ECO")
    if missing or extra:
        return 1
    print(f"check_frozen_except: {len(removed)} removed cells, all under except, none more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
