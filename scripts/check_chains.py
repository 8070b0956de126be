#!/usr/bin/env python3
import argparse
import os
import re
import sys

LEVELS = {"trk_part": 3, "trk_top": 4}
PARTITIONS = 4
CHAIN_LIMIT = 3000
BALANCE = 0.02
KIT = "ihp-sg13g2/libs.ref"
LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = ["sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
          "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
FIRST_STAGE = re.compile(r"_sync\.stage\$")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_liberty(path):
    """Pins, directions and kind of every cell of the library."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                cell = {"pins": {}, "kind": "logic"}
                cells[match.group(1)] = cell
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                if match and depth == 2:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth + 1
                elif re.match(r"ff\s*\(", text) and depth == 2:
                    cell["kind"] = "flop"
                elif re.match(r"latch\s*\(", text) and depth == 2:
                    cell["kind"] = "latch"
                elif text.startswith("clock_gating_integrated_cell") and depth == 2:
                    cell["kind"] = "gate"
                elif pin is not None and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        pin["function"] = match.group(1).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        raise Unreadable(f"{path}: no cells")
    for name, cell in cells.items():
        inputs = [p for p, v in cell["pins"].items() if v["direction"] == "input"]
        outputs = [p for p, v in cell["pins"].items() if v["direction"] == "output"]
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]]["function"]
            if function == inputs[0]:
                cell["kind"] = "buffer"
            elif function in ("!" + inputs[0], f"!({inputs[0]})", inputs[0] + "'"):
                cell["kind"] = "inverter"
        elif cell["kind"] == "logic" and not inputs and len(outputs) == 1:
            if cell["pins"][outputs[0]]["function"] == "1":
                cell["kind"] = "high"
        if cell["kind"] == "logic" and "S" in inputs and name.startswith("sg13g2_mux2"):
            cell["kind"] = "mux"
        if cell["kind"] == "flop":
            cell["scan"] = "SCD" in inputs and "SCE" in inputs
    return cells


def read_lef_pins(paths):
    """Pin directions of macros, from their LEF."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {})
                elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], words[1].lower())
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    if not macros:
        raise Unreadable(f"no macros in {paths}")
    return macros


def statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


def read_def(path):
    """Components, ports and nets of a DEF, with unescaped names."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        sections[name] = match.group(1)
    if not design:
        raise Unreadable(f"{path}: no DESIGN line")
    layout = {"design": design.group(1), "components": {}, "ports": {}, "nets": {}, "pin_net": {}}
    for tokens in statements(sections["COMPONENTS"]):
        layout["components"][unescape(tokens[0])] = tokens[1]
    for tokens in statements(sections["PINS"]):
        name = unescape(tokens[0])
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        layout["ports"][name] = direction
    for tokens in statements(sections["NETS"]):
        net = unescape(tokens[0])
        pins = []
        i = 1
        while i < len(tokens) and tokens[i] != "+":
            if tokens[i] != "(":
                raise Unreadable(f"{path}: net {net}: unexpected '{tokens[i]}'")
            pins.append((unescape(tokens[i + 1]), tokens[i + 2]))
            i += 4
        layout["nets"][net] = pins
        for pin in pins:
            layout["pin_net"][pin] = net
    return layout


def read_chains(path):
    """The chain definition written by the stitch."""
    level = None
    chains = []
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "level" and len(words) == 2 and level is None:
                level = words[1]
            elif words[0] == "chain" and len(words) == 10 and chain is None:
                keys = words[4::2]
                if keys != ["length", "lockups", "shift"]:
                    raise Unreadable(f"{where}: unparsed chain line")
                chain = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                         "length": int(words[5]), "lockups": int(words[7]),
                         "shift": int(words[9]), "elements": []}
            elif words[0] == "flop" and len(words) == 4 and chain is not None:
                chain["elements"].append(("flop", words[1], words[2], words[3]))
            elif words[0] == "lockup" and len(words) == 3 and chain is not None:
                chain["elements"].append(("lockup", words[1], words[2], "rise"))
            elif words[0] == "end" and len(words) == 1 and chain is not None:
                chains.append(chain)
                chain = None
            else:
                raise Unreadable(f"{where}: unparsed line")
    if level is None or chain is not None:
        raise Unreadable(f"{path}: no level line, or a chain without its end")
    return level, chains


class Level:
    def __init__(self, name, layout, cells, macros):
        self.name = name
        self.layout = layout
        self.cells = cells
        self.macros = macros
        self.drivers = {}
        self.problems = []

    def master(self, component):
        return self.layout["components"][component]

    def cell(self, component):
        return self.cells.get(self.master(component))

    def direction(self, component, pin):
        if component == "PIN":
            # an input port drives its net
            return {"INPUT": "output", "OUTPUT": "input"}.get(self.layout["ports"].get(pin))
        cell = self.cell(component)
        if cell is not None:
            return cell["pins"].get(pin, {}).get("direction")
        return self.macros.get(self.master(component), {}).get(pin)

    def net_of(self, component, pin):
        return self.layout["pin_net"].get((component, pin))

    def driver(self, net):
        if net not in self.drivers:
            pins = self.layout["nets"].get(net, [])
            drivers = [p for p in pins if self.direction(*p) == "output"]
            unknown = [p for p in pins if self.direction(*p) is None]
            if len(drivers) != 1 or unknown:
                raise Unreadable(f"{self.name}: net {net} has {len(drivers)} drivers"
                                 + (f" and pins of unknown direction {unknown[:3]}" if unknown else ""))
            self.drivers[net] = drivers[0]
        return self.drivers[net]

    def through_buffers(self, net):
        """Loads of a net, with buffers and inverters looked through."""
        loads = []
        seen = set()
        nets = [(net, False)]
        while nets:
            net, inverted = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.layout["nets"].get(net, []):
                if self.direction(component, pin) != "input":
                    continue
                cell = self.cell(component) if component != "PIN" else None
                if cell is not None and cell["kind"] in ("buffer", "inverter"):
                    out = self.net_of(component, cell["outputs"][0])
                    if out is not None:
                        nets.append((out, inverted != (cell["kind"] == "inverter")))
                else:
                    loads.append((component, pin, inverted))
        return loads

    def source(self, net):
        """The port or cell that drives a net, buffers and inverters looked through."""
        inverted = False
        for _ in range(1000):
            component, pin = self.driver(net)
            cell = self.cell(component) if component != "PIN" else None
            if cell is None or cell["kind"] not in ("buffer", "inverter"):
                return component, pin, inverted
            inverted = inverted != (cell["kind"] == "inverter")
            net = self.net_of(component, cell["inputs"][0])
            if net is None:
                raise Unreadable(f"{self.name}: {component} has an open input")
        raise Unreadable(f"{self.name}: a loop of buffers at {net}")

    def clock_branch(self, component, pin):
        """Branch root and edge of a clock pin."""
        gates_split = self.name == "trk_top"
        edge = "rise"
        net = self.net_of(component, pin)
        for _ in range(1000):
            if net is None:
                raise Unreadable(f"{self.name}: clock of {component} is open")
            driver, driver_pin = self.driver(net)
            if driver == "PIN":
                return driver_pin, edge
            cell = self.cell(driver)
            kind = cell["kind"] if cell else None
            if kind == "buffer":
                net = self.net_of(driver, cell["inputs"][0])
            elif kind == "inverter":
                net = self.net_of(driver, cell["inputs"][0])
                edge = "fall" if edge == "rise" else "rise"
            elif kind == "mux" or (kind == "gate" and gates_split):
                return driver, edge
            elif kind == "gate":
                net = self.net_of(driver, "CLK")
            else:
                raise Unreadable(f"{self.name}: {driver} ({self.master(driver)}) on the clock of {component}")
        raise Unreadable(f"{self.name}: no clock root for {component}")

    def scan_step(self, net, chain):
        """The one scan load of a net: a flop's SCD, a lockup's D or the scan output."""
        found = []
        for component, pin, inverted in self.through_buffers(net):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("out", pin, inverted))
                continue
            cell = self.cell(component)
            if cell is None:
                continue
            if cell["kind"] == "flop" and pin == "SCD":
                found.append(("flop", component, inverted))
            elif cell["kind"] == "latch" and pin == "D":
                found.append(("lockup", component, inverted))
        for kind, name, inverted in found:
            if inverted:
                self.problems.append(f"chain {chain}: net {net} reaches {name} inverted")
        found = [(kind, name) for kind, name, inverted in found]
        if len(found) != 1:
            self.problems.append(f"chain {chain}: net {net} leads to {len(found)} scan loads {found[:4]}")
            return None
        return found[0]

    def trace(self, scan_in, chain):
        """Elements from a scan input to the scan output that ends the chain."""
        elements = []
        seen = set()
        net = self.net_of("PIN", scan_in)
        if net is None:
            self.problems.append(f"chain {chain}: {scan_in} is not connected")
            return elements, None
        while True:
            step = self.scan_step(net, chain)
            if step is None:
                return elements, None
            kind, name = step
            if kind == "out":
                return elements, name
            if name in seen:
                self.problems.append(f"chain {chain}: loops back to {name}")
                return elements, None
            seen.add(name)
            elements.append((kind, name))
            net = self.net_of(name, "Q")
            if net is None:
                self.problems.append(f"chain {chain}: Q of {name} is open")
                return elements, None


def check_level(level, chains):
    layout = level.layout
    flops = {c for c in layout["components"] if (level.cell(c) or {}).get("kind") == "flop"}
    latches = {c for c in layout["components"] if (level.cell(c) or {}).get("kind") == "latch"}
    gates = {c for c in layout["components"] if (level.cell(c) or {}).get("kind") == "gate"}
    unknown = {level.master(c) for c in layout["components"] if level.cell(c) is None}
    unknown -= set(level.macros)
    unknown = {m for m in unknown if not m.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))}
    if unknown:
        level.problems.append(f"cells not in the library: {sorted(unknown)[:5]}")
    for flop in sorted(flops):
        if not level.cell(flop)["scan"]:
            level.problems.append(f"{flop} ({level.master(flop)}) is no scan flop")

    # scan enable of every scan flop and clock gate
    for component in sorted(flops | gates):
        if "SCE" not in level.cell(component)["pins"]:
            continue
        net = level.net_of(component, "SCE")
        if net is None or level.source(net) != ("PIN", "scan_en", False):
            level.problems.append(f"SCE of {component} is not scan_en")

    count = LEVELS[level.name]
    ports = sorted((chain["scan_in"], chain["scan_out"]) for chain in chains)
    if ports != sorted((f"scan_in[{c}]", f"scan_out[{c}]") for c in range(count)):
        level.problems.append(f"{len(chains)} chains on ports {ports[:4]}, not scan_in[0] to scan_in[{count - 1}]")
    on_chain = {}
    lengths = []
    lockups = 0
    for chain in chains:
        c = chain["index"]
        elements, scan_out = level.trace(chain["scan_in"], c)
        if scan_out is not None and scan_out != chain["scan_out"]:
            level.problems.append(f"chain {c} ends at {scan_out}, not {chain['scan_out']}")
        written = [(kind, name) for kind, name, _, _ in chain["elements"]]
        if elements != written:
            at = next((i for i, pair in enumerate(zip(elements, written)) if pair[0] != pair[1]),
                      min(len(elements), len(written)))
            level.problems.append(f"chain {c}: the layout and the definition part at element {at}")
        chain_flops = [name for kind, name in elements if kind == "flop"]
        for name in chain_flops:
            if name in on_chain:
                level.problems.append(f"{name} is on chains {on_chain[name]} and {c}")
            on_chain[name] = c
        if len(chain_flops) != chain["length"]:
            level.problems.append(f"chain {c}: {len(chain_flops)} flops, written {chain['length']}")
        lengths.append(len(chain_flops))

        # branches, lockups and edges
        branches = {}
        for kind, name in elements:
            pin = "CLK" if kind == "flop" else "GATE_N"
            try:
                branches[name] = level.clock_branch(name, pin)
            except Unreadable as error:
                level.problems.append(str(error))
                branches[name] = (None, None)
        labels = {name: (branch, edge) for kind, name, branch, edge in chain["elements"]}
        for kind, name in elements:
            if name in labels and labels[name] != branches[name]:
                level.problems.append(f"chain {c}: {name} is on {branches[name]}, written {labels[name]}")
        previous = None
        between = []
        for position, (kind, name) in enumerate(elements):
            if kind == "lockup":
                between.append(name)
                lockups += 1
                high = level.net_of(name, "RESET_B")
                source = level.source(high) if high else None
                if source is None or source[0] == "PIN" or source[2] or level.cell(source[0])["kind"] != "high":
                    level.problems.append(f"chain {c}: RESET_B of {name} is not tied high")
                continue
            branch, edge = branches[name]
            if edge == "fall":
                around = [elements[i] for i in (position - 1, position + 1) if 0 <= i < len(elements)]
                if len(around) != 2 or any(other_kind != "flop" or branches[other] != (branch, "rise")
                                           for other_kind, other in around):
                    level.problems.append(f"chain {c}: falling-edge flop {name} is not between "
                                          "two rising flops of its branch")
            if previous is not None:
                last_branch, last_edge = branches[previous]
                if branch != last_branch:
                    if len(between) != 1:
                        level.problems.append(f"chain {c}: {len(between)} lockups from {last_branch} to {branch} at {name}")
                    elif branches[between[0]] != (last_branch, "rise") or last_edge != "rise":
                        level.problems.append(f"chain {c}: lockup {between[0]} is not open on the low phase of {last_branch}")
                elif between:
                    level.problems.append(f"chain {c}: lockups {between} inside branch {branch}")
            elif between:
                level.problems.append(f"chain {c}: lockups {between} ahead of the first flop")
            if FIRST_STAGE.search(name):
                following = elements[position + 1] if position + 1 < len(elements) else None
                if following is None or following[0] != "flop":
                    level.problems.append(f"chain {c}: synchronizer first stage {name} ends the chain or meets a lockup")
            previous = name
            between = []
        if between:
            level.problems.append(f"chain {c}: lockups {between} at the chain's end")
        shift = sum(1 for kind, name in elements if kind == "flop" and branches[name][1] == "rise")
        if shift != chain["shift"]:
            level.problems.append(f"chain {c}: {shift} shift cycles, written {chain['shift']}")

    missing = flops - set(on_chain)
    if missing:
        level.problems.append(f"{len(missing)} flops on no chain, such as {sorted(missing)[:3]}")
    stray = latches - {name for chain in chains for kind, name, _, _ in chain["elements"] if kind == "lockup"}
    if stray:
        level.problems.append(f"{len(stray)} latches that are no lockups, such as {sorted(stray)[:3]}")
    if lengths:
        if max(lengths) > CHAIN_LIMIT:
            level.problems.append(f"a chain of {max(lengths)} flops, over {CHAIN_LIMIT}")
        if max(lengths) - min(lengths) > BALANCE * max(lengths):
            level.problems.append(f"chains of {min(lengths)} to {max(lengths)} flops, more than 2% apart")
    return lengths, lockups, len(flops)


def check_partitions(level):
    """The top holds the one partition four times, its chains wired to their ports."""
    parts = sorted(c for c, m in level.layout["components"].items() if m == "trk_part")
    if len(parts) != PARTITIONS:
        level.problems.append(f"the top holds {len(parts)} partitions, not {PARTITIONS}")
    ports = level.macros["trk_part"]
    for k, part in enumerate(parts):
        if part != f"u_part{k}":
            level.problems.append(f"partition {part} where u_part{k} was expected")
            continue
        foreign = sorted({pin for component, pin in level.layout["pin_net"] if component == part} - set(ports))
        if foreign:
            level.problems.append(f"{part} has pins that the partition lacks, such as {foreign[:3]}")
        for j in range(LEVELS["trk_part"]):
            top = 4 + 3 * k + j
            net = level.net_of("PIN", f"scan_in[{top}]")
            loads = level.through_buffers(net) if net else []
            if (part, f"scan_in[{j}]", False) not in loads:
                level.problems.append(f"scan_in[{top}] does not reach {part}/scan_in[{j}]")
            net = level.net_of(part, f"scan_out[{j}]")
            loads = level.through_buffers(net) if net else []
            if ("PIN", f"scan_out[{top}]", False) not in loads:
                level.problems.append(f"{part}/scan_out[{j}] does not reach scan_out[{top}]")
    return len(parts)


def main():
    parser = argparse.ArgumentParser(
        description="Checks the scan chains of both levels against their layouts.",
        epilog="Exits 1 on any broken rule, and on any input that is missing or cannot be read.")
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/STAGE/LEVEL.def")
    parser.add_argument("--stage", default="scan_stitch", help="stage whose layouts are read")
    parser.add_argument("--part-stage", help="stage of the partition's layout, if not --stage")
    parser.add_argument("--top-stage", help="stage of the top's layout, if not --stage")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT))
    args = parser.parse_args()

    failed = False
    try:
        cells = read_liberty(os.path.join(args.kit, LIBERTY))
        macros = read_lef_pins([os.path.join(args.kit, path) for path in MACROS])
        inputs = {}
        stages = {"trk_part": args.part_stage or args.stage, "trk_top": args.top_stage or args.stage}
        for name in LEVELS:
            layout = read_def(os.path.join(args.build, name, stages[name], f"{name}.def"))
            written, chains = read_chains(os.path.join(args.build, name, "scan_stitch", f"{name}.chains"))
            if layout["design"] != name or written != name:
                raise Unreadable(f"{name}: the layout holds {layout['design']}, the definition {written}")
            inputs[name] = (layout, chains)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"scan chains: cannot be checked: {error}")
        return 1

    macros["trk_part"] = {port: {"INPUT": "input", "OUTPUT": "output"}.get(direction)
                          for port, direction in inputs["trk_part"][0]["ports"].items()}
    total_chains = 0
    for name in LEVELS:
        layout, chains = inputs[name]
        level = Level(name, layout, cells, macros)
        try:
            lengths, lockups, flops = check_level(level, chains)
            copies = 1
            if name == "trk_top":
                check_partitions(level)
            else:
                copies = PARTITIONS
        except (Unreadable, KeyError) as error:
            level.problems.append(f"cannot be checked: {error}")
            lengths, lockups, flops, copies = [], 0, 0, 0
        total_chains += copies * len(lengths)
        spread = (max(lengths) - min(lengths)) / max(lengths) * 100 if lengths else 0.0
        print(f"{name}: {flops} flops, chains {lengths}, {lockups} lockups, spread {spread:.2f}%"
              + (f", placed {copies} times" if copies > 1 else ""))
        problems = list(dict.fromkeys(level.problems))
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        failed |= bool(level.problems)
    if total_chains != 16:
        print(f"{total_chains} chains over both levels, not 16")
        failed = True
    print("scan chains: " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
