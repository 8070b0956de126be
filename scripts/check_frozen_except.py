#!/usr/bin/env python3
"""Checks that a revision's [frozen] exceptions are the cells that its ECO
removed, as the ECO's report lists them: no more and no fewer.

The sign-off configuration of revision B names under [frozen] except the
cells of revision A that the ECO takes away. Those depend on the layout that
the ECO starts from, so a rebuilt base can leave the list stale; this check
finds that before the sign-off run does.

Antenna diodes that the ECO removes (removed_diode lines) must not stand
under except: sign-off's placement item does not count them as changes, and
fails an except name that matches no change. On the 32-channel revision B of
commit 0c510f5 it counted 27 of the report's 29 removed cells and named the
two diodes.

Exit 0 when the two sets are equal, 1 when they differ, and 2 when a file is
missing, has no [frozen] except list, or holds a line that is not understood.
"""
import argparse
import sys
import tomllib


def removed_cells(path):
    removed = []
    diodes = []
    counted = None
    counted_diodes = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "cells_removed":
                counted = int(words[1])
            elif words[0] == "diodes_removed":
                counted_diodes = int(words[1])
            elif words[0] in ("removed", "removed_diode"):
                if len(words) != 2:
                    raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                (removed if words[0] == "removed" else diodes).append(words[1])
            elif words[0] not in ("cells_added", "nets_rerouted", "added", "used", "rerouted"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if counted is None:
        raise ValueError(f"{path}: no cells_removed line")
    if counted != len(removed):
        raise ValueError(f"{path}: cells_removed {counted}, but {len(removed)} removed lines")
    if counted_diodes is None:
        raise ValueError(f"{path}: no diodes_removed line")
    if counted_diodes != len(diodes):
        raise ValueError(f"{path}: diodes_removed {counted_diodes}, but {len(diodes)} removed_diode lines")
    return removed, diodes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration with [frozen] except")
    parser.add_argument("--eco", required=True, help="the ECO's report (eco.rpt)")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        excepted = config["frozen"]["except"]
        removed, diodes = removed_cells(args.eco)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_frozen_except: cannot check: {error!r}")
        return 2
    missing = sorted(set(removed) - set(excepted))
    extra = sorted(set(excepted) - set(removed))
    for name in missing:
        print(f"check_frozen_except: {name} removed by the ECO but not under except in {args.config}")
    for name in extra:
        kind = "an antenna diode, which sign-off counts as no change" if name in diodes else "not removed by the ECO"
        print(f"check_frozen_except: {name} under except in {args.config} but {kind}")
    if missing or extra:
        return 1
    print(f"check_frozen_except: {len(removed)} removed cells, all under except, none more"
          f" ({len(diodes)} removed antenna diodes, none under except)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
