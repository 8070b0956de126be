#!/usr/bin/env python3
"""Judge a routed layout from its final stage's reports.

--kind slack: the worst setup and hold slack of every mode and corner
(scenes.rpt) must not be below zero.
--kind supply: every cell supply pin must be on VDD or VSS (connectivity.rpt).
--kind nets: every signal net of two pins or more must have wires
(connectivity.rpt).

A missing report, a missing scene or count, or a line that does not parse
fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")
CORNERS = ("slow", "typ", "fast")
NUMBER = r"(-?(?:\d+\.\d+|inf|INF))"
SCENE_LINE = re.compile(
    rf"^(\w+)\s+setup\s+{NUMBER}\s+tns\s+{NUMBER}\s+hold\s+{NUMBER}\s+tns\s+{NUMBER}\s*$"
)


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = [line.rstrip("\n") for line in path.read_text().splitlines()]
    lines = [line for line in lines if line.strip()]
    if not lines:
        raise ReportError(f"{path}: empty")
    return lines


def below_zero(text):
    # a printed -0.000 is a miss of under half a picosecond, still a miss
    return text.startswith("-")


def check_slack(folder):
    path = folder / "scenes.rpt"
    scenes = {}
    for line in read_lines(path):
        match = SCENE_LINE.match(line)
        if not match:
            raise ReportError(f"{path}: unparsed line: {line}")
        name, setup, _, hold, _ = match.groups()
        if name in scenes:
            raise ReportError(f"{path}: scene {name} twice")
        scenes[name] = (setup, hold)
    expected = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if name not in scenes]
    if missing:
        raise ReportError(f"{path}: no line for {' '.join(missing)}")
    misses = []
    for name, (setup, hold) in scenes.items():
        if below_zero(setup):
            misses.append(f"{name} setup {setup} ns")
        if below_zero(hold):
            misses.append(f"{name} hold {hold} ns")
    worst_setup = min(float(setup) for setup, _ in scenes.values())
    worst_hold = min(float(hold) for _, hold in scenes.values())
    summary = f"{len(scenes)} scenes, worst setup {worst_setup:.3f} ns, worst hold {worst_hold:.3f} ns"
    return misses, summary


def read_connectivity(folder):
    path = folder / "connectivity.rpt"
    counts = {}
    items = {"loose": [], "unrouted": []}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}: unparsed line: {line}")
        key, value = words
        if key in items:
            items[key].append(value)
        elif key in ("supply_pins", "supply_pins_loose", "signal_nets", "signal_nets_unrouted"):
            if not value.isdigit() or key in counts:
                raise ReportError(f"{path}: unparsed line: {line}")
            counts[key] = int(value)
        else:
            raise ReportError(f"{path}: unparsed line: {line}")
    for key in ("supply_pins", "supply_pins_loose", "signal_nets", "signal_nets_unrouted"):
        if key not in counts:
            raise ReportError(f"{path}: no {key} line")
    if counts["supply_pins_loose"] != len(items["loose"]) or counts["signal_nets_unrouted"] != len(items["unrouted"]):
        raise ReportError(f"{path}: counts disagree with the lines listed")
    if counts["supply_pins"] == 0 or counts["signal_nets"] == 0:
        raise ReportError(f"{path}: nothing was counted")
    return path, counts, items


def check_supply(folder):
    _, counts, items = read_connectivity(folder)
    misses = [f"supply pin {pin} is not on VDD or VSS" for pin in items["loose"]]
    return misses, f"{counts['supply_pins']} cell supply pins, {len(misses)} off VDD or VSS"


def check_nets(folder):
    _, counts, items = read_connectivity(folder)
    misses = [f"net {name} has no wires" for name in items["unrouted"]]
    return misses, f"{counts['signal_nets']} signal nets of two pins or more, {len(misses)} without wires"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=("slack", "supply", "nets"), required=True)
    parser.add_argument("folder", type=Path, help="the final stage's folder")
    options = parser.parse_args()
    check = {"slack": check_slack, "supply": check_supply, "nets": check_nets}[options.kind]
    try:
        misses, summary = check(options.folder)
    except (ReportError, OSError, ValueError) as error:
        print(f"check_routed: {error}")
        return 2
    print(f"{options.folder}: {summary}")
    for miss in misses[:50]:
        print(f"  {miss}")
    if len(misses) > 50:
        print(f"  and {len(misses) - 50} more")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
