#!/usr/bin/env python3
import argparse
import math
import os
import sys
import tomllib

LEVELS = ["trk_part", "trk_top"]
RAILS = ["VDD", "VSS"]

# Shift is simulated and judged. The memory test runs in two groups of
# eight (the partitions' SRAMs, then the top's), which the specification
# keeps below a replay pass, so its drops are judged too. A test of all 16
# at once is a quick check outside that claim and is only reported. Every
# memory test figure rests on the SRAMs' typical Liberty, and every figure
# of the top on the partitions' abstracts, so these are estimates.
LOADS = [
    ("shift", "scan shift, 25 MHz", True),
    ("mbist_first", "memory test, partition group", True),
    ("mbist_second", "memory test, top group", True),
    ("mbist_all", "memory test, all 16", False),
]

# SRAMs under test in each memory test load
TESTED = {
    "trk_part": {"mbist_first": 2, "mbist_second": 0, "mbist_all": 2},
    "trk_top": {"mbist_first": 0, "mbist_second": 8, "mbist_all": 8},
}

# a shift simulation must give its own activity to this share of the pins,
# as the sign-off workload must
ANNOTATED = 0.95
# A scan flop takes a random bit each shift cycle, so it toggles in half of
# them; a mean under this means the chains did not shift.
TOGGLES = 0.4


class Unreadable(Exception):
    pass


def read_facts(path):
    if not os.path.exists(path):
        raise Unreadable(f"no result {path}")
    facts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            name, _, value = line.partition(" ")
            if not value:
                raise Unreadable(f"{path}:{number}: no value in '{line}'")
            facts[name] = value
    return facts


def number(facts, name, path):
    if name not in facts:
        raise Unreadable(f"{path}: no {name}")
    try:
        value = float(facts[name])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{path}: {name} is '{facts[name]}'")
    return value


def read_share(limits, level):
    path = os.path.join(limits, f"{level}.limits.toml")
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: no limits.ir_drop_pct ({error})") from None


def check_run(level, load, facts, path):
    """Faults of a run that make its drop meaningless."""
    faults = []
    if facts.get("level") != level or facts.get("load") != load:
        faults.append(f"{path} holds {facts.get('level')} {facts.get('load')}")
    if load == "shift":
        annotated = number(facts, "annotated_pins", path)
        unannotated = number(facts, "unannotated_pins", path)
        if annotated / (annotated + unannotated) < ANNOTATED:
            faults.append(f"{level} shift: {annotated:.0f} of {annotated + unannotated:.0f} pins "
                          f"have simulated activity, under {ANNOTATED:.0%}")
        if number(facts, "scan_flops_annotated", path) < number(facts, "scan_flops", path):
            faults.append(f"{level} shift: scan flops without simulated activity")
        toggles = number(facts, "flop_toggles_per_cycle", path)
        if toggles < TOGGLES:
            faults.append(f"{level} shift: scan flops toggle in {toggles:.2f} of the cycles, "
                          f"under {TOGGLES}")
    else:
        tested = number(facts, "srams_tested", path)
        if tested != TESTED[level][load]:
            faults.append(f"{level} {load}: {tested:.0f} SRAMs under test, not {TESTED[level][load]}")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Judges the static drop per rail of each level and load against the level's share.",
        epilog="Exits 1 when a judged drop is over its share, and when a result is missing or unreadable.")
    parser.add_argument("--results", default="build/power", help="folder holding LEVEL/LOAD.rpt")
    parser.add_argument("--limits", default="signoff", help="folder holding LEVEL.limits.toml")
    parser.add_argument("--limit", action="append", default=[], metavar="LEVEL=PCT",
                        help="share of a level in percent, in place of its limits file")
    parser.add_argument("--report", help="file for the table, besides the output")
    args = parser.parse_args()

    lines = []
    faults = []
    layouts = set()
    over = 0
    try:
        shares = {level: read_share(args.limits, level) for level in LEVELS}
        for item in args.limit:
            level, _, value = item.partition("=")
            if level not in shares:
                raise Unreadable(f"--limit {item}: no level {level}")
            shares[level] = float(value)

        lines.append(f"{'level':9} {'load':30} {'kind':10} {'power mW':>9} {'VDD %':>7} {'VSS %':>7} "
                     f"{'share %':>7}  result")
        for level in LEVELS:
            for load, title, judged in LOADS:
                kind = "simulated" if load == "shift" and level == "trk_part" else "estimate"
                path = os.path.join(args.results, level, f"{load}.rpt")
                facts = read_facts(path)
                faults += check_run(level, load, facts, path)
                power = number(facts, "power_w", path) * 1e3
                drops = [number(facts, f"drop_{rail}_pct", path) for rail in RAILS]
                if max(drops) > shares[level]:
                    result = "OVER" if judged else "over (reported only)"
                    over += judged
                else:
                    result = "within" if judged else "within (reported only)"
                lines.append(f"{level:9} {title:30} {kind:10} {power:9.1f} {drops[0]:7.3f} {drops[1]:7.3f} "
                             f"{shares[level]:7.2f}  {result}")
                layouts.add(f"{level}: {facts.get('database')}, parasitics {facts.get('parasitics')}")
    except (Unreadable, ValueError) as error:
        faults.append(str(error))

    lines += sorted(layouts)
    for level in LEVELS:
        if sum(line.startswith(f"{level}:") for line in layouts) > 1:
            faults.append(f"{level}: the loads were measured on different layouts")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"ir drop: {over} judged drops over their share, {len(faults)} faults")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if over or faults else 0


if __name__ == "__main__":
    sys.exit(main())
