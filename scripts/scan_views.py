#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import (KIT, LEVELS, LIBERTY, MACROS, PARTITIONS, Level, Unreadable,  # noqa: E402
                          check_level, check_partitions, read_chains, read_lef_pins, read_liberty)

GENERATOR = "scripts/scan_views.py"

# tester timing, in ns
SHIFT_PERIOD = 40
CAPTURE_PERIOD = 8

# Every vector starts with clk high, so a pulse is the low half period and
# the rising edge. The shift vector is the scan shift bench's cycle seen from
# its input edge: inputs 5 ns after a rising edge and scan_out strobed 5 ns
# before the next one. In capture the inputs change 1 ns after the rising
# edge of the vector before, inside the 1.6 ns budget of tap_tms and tap_tdi,
# and outputs are measured only in vectors without a pulse.
SHIFT_TIMING = {"input": 0, "fall": 15, "rise": 35, "strobe": 30}
CAPTURE_TIMING = {"input": 0, "fall": 3, "rise": 7, "strobe": 6}

CLOCK = "clk"
TEST_PORTS = ("rst_n", "scan_mode", "scan_en", "tap_tck", "tap_trst_n")
HELD = {"rst_n": "1", "scan_mode": "1", "tap_tck": "0", "tap_trst_n": "0"}
REPLACED = ("tap_tck", "tap_trst_n")
BRANCH_CLOCKS = (("gate", "u_aclk_gate", "aclk"), ("mux", "u_tck_mux", "tck"))

TOKENS = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][\w]+|\d+)|(\S)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


# netlist
class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.items = []
        for match in TOKENS.finditer(text):
            escaped, name, number, mark = match.groups()
            if escaped is not None:
                self.items.append(("name", escaped))
            elif name is not None:
                self.items.append(("name", name))
            elif number is not None:
                self.items.append(("number", number))
            else:
                self.items.append(("mark", mark))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise Unreadable(f"{self.path}: expected {value or kind}, found {item[1]!r} at token {self.at}")
        self.at += 1
        return item[1]

    def until(self, mark):
        words = []
        while self.peek() != ("mark", mark):
            words.append(self.take())
        self.take("mark", mark)
        return words


def declaration(words):
    """Names and bits of one input, output or wire declaration."""
    if words and words[0] == "[":
        msb, lsb = int(words[1]), int(words[3])
        names = [w for w in words[5:] if w != ","]
        step = -1 if msb >= lsb else 1
        return [(name, [f"{name}[{i}]" for i in range(msb, lsb + step, step)]) for name in names]
    return [(name, [name]) for name in words if name != ","]


def read_netlist(path, module, masters):
    """Instances, ports and nets of one module of a flat netlist, with bits named as in DEF."""
    tokens = Tokens(path)
    while tokens.peek() != ("name", "module"):
        tokens.take()
    tokens.take("name", "module")
    design = tokens.take("name")
    if design != module:
        raise Unreadable(f"{path}: holds module {design}, not {module}")
    tokens.until(";")
    layout = {"design": design, "components": {}, "ports": {}, "nets": {}, "pin_net": {}, "order": []}
    buses = {}

    def connect(component, pin, net):
        layout["nets"].setdefault(net, []).append((component, pin))
        layout["pin_net"][(component, pin)] = net

    def expression():
        kind, value = tokens.peek()
        if (kind, value) == ("mark", "{"):
            tokens.take()
            bits = []
            while True:
                bits.extend(expression())
                if tokens.peek() == ("mark", ","):
                    tokens.take()
                    continue
                tokens.take("mark", "}")
                return bits
        if kind == "number":
            raise Unreadable(f"{path}: constant {value} on a pin")
        name = tokens.take("name")
        if tokens.peek() == ("mark", "["):
            tokens.take()
            index = tokens.take("number")
            tokens.take("mark", "]")
            return [f"{name}[{index}]"]
        return buses.get(name, [name])

    while True:
        word = tokens.take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            for name, bits in declaration(tokens.until(";")):
                if len(bits) > 1 or bits[0] != name:
                    buses[name] = bits
                if word in ("input", "output"):
                    for bit in bits:
                        layout["ports"][bit] = word.upper()
                        layout["order"].append(bit)
                        connect("PIN", bit, bit)
                elif word == "inout":
                    raise Unreadable(f"{path}: inout port {name}")
            continue
        if word == "assign":
            raise Unreadable(f"{path}: assign statement")
        master, name = word, tokens.take("name")
        layout["components"][name] = master
        pins = masters.get(master, set())
        tokens.take("mark", "(")
        while tokens.peek() != ("mark", ")"):
            tokens.take("mark", ".")
            pin = tokens.take("name")
            tokens.take("mark", "(")
            bits = [] if tokens.peek() == ("mark", ")") else expression()
            tokens.take("mark", ")")
            if len(bits) == 1 and pin not in pins and f"{pin}[0]" in pins:
                connect(name, f"{pin}[0]", bits[0])
            elif len(bits) == 1:
                connect(name, pin, bits[0])
            else:
                for index, bit in enumerate(bits):
                    connect(name, f"{pin}[{len(bits) - 1 - index}]", bit)
            if tokens.peek() == ("mark", ","):
                tokens.take()
        tokens.take("mark", ")")
        tokens.take("mark", ";")
    return layout


# chains
def clock_name(level, root):
    """Clock of a branch root, checked to run from clk in scan mode."""
    if root == CLOCK and root in level.layout["ports"]:
        return CLOCK
    if root in level.layout["components"]:
        kind = (level.cell(root) or {}).get("kind")
        for root_kind, part, name in BRANCH_CLOCKS:
            if kind != root_kind or part not in root:
                continue
            source = "CLK" if kind == "gate" else "A1"
            if level.clock_branch(root, source) != (CLOCK, "rise"):
                raise Unreadable(f"{level.name}: {root} does not take {CLOCK} on {source}")
            if kind == "mux":
                select = level.net_of(root, "S")
                if select is None or level.source(select) != ("PIN", "scan_mode", False):
                    raise Unreadable(f"{level.name}: {root} is not selected by scan_mode")
            return name
    raise Unreadable(f"{level.name}: no clock known for the branch {root}")


def unused_in_scan_mode(level, port):
    """A port whose every load is the input that scan_mode deselects on a multiplexer.

    An antenna diode beside a load reads nothing, so it counts as none.
    """
    for component, pin, _ in level.through_buffers(level.net_of("PIN", port)):
        if component != "PIN" and level.master(component).startswith("sg13g2_antenna"):
            continue
        kind = (level.cell(component) or {}).get("kind") if component != "PIN" else None
        select = level.net_of(component, "S") if kind == "mux" else None
        if pin != "A0" or select is None or level.source(select) != ("PIN", "scan_mode", False):
            raise Unreadable(f"{level.name}: {port} reaches {pin} of {component} in scan mode")


def describe(level, chains):
    """Chains with each element's clock and edge, as the netlist has them."""
    described = []
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        elements = []
        for kind, name, _, _ in chain["elements"]:
            root, edge = level.clock_branch(name, "CLK" if kind == "flop" else "GATE_N")
            if kind == "lockup":
                edge = "low"
            elements.append({"kind": kind, "name": name, "clock": clock_name(level, root),
                             "root": root, "edge": edge})
        described.append({**chain, "elements": elements, "copy": None})
    return described


def sram_captures(levels):
    """Flops whose D takes an SRAM output through logic alone, per level."""
    found = {name: set() for name in levels}
    seen = set()
    pending = []
    for name, level in levels.items():
        for component, master in level.layout["components"].items():
            if master in level.macros and master != "trk_part":
                for pin, direction in level.macros[master].items():
                    net = level.net_of(component, pin)
                    if direction == "output" and net is not None:
                        pending.append((name, net, None))
    while pending:
        name, net, copy = pending.pop()
        if (name, net, copy) in seen:
            continue
        seen.add((name, net, copy))
        level = levels[name]
        for component, pin in level.layout["nets"].get(net, []):
            if level.direction(component, pin) != "input":
                continue
            if component == "PIN":
                if name == "trk_part" and "trk_top" in levels:
                    copies = [copy] if copy else [f"u_part{k}" for k in range(PARTITIONS)]
                    for place in copies:
                        outer = levels["trk_top"].net_of(place, pin)
                        if outer is not None:
                            pending.append(("trk_top", outer, None))
                continue
            master = level.master(component)
            if master == "trk_part":
                pending.append(("trk_part", levels["trk_part"].net_of("PIN", pin), component))
                continue
            cell = level.cell(component)
            if cell is None:
                continue
            if cell["kind"] == "flop":
                if pin == "D":
                    found[name].add((copy, component))
                elif pin != "SCD":
                    raise Unreadable(f"{name}: an SRAM output reaches {pin} of {component}")
            elif cell["kind"] in ("latch", "gate"):
                if cell["kind"] == "gate" or pin != "D":
                    raise Unreadable(f"{name}: an SRAM output reaches {pin} of {component}")
            else:
                for output in cell["outputs"]:
                    out = level.net_of(component, output)
                    if out is not None:
                        pending.append((name, out, copy))
    return found


def top_view(top, top_chains, part_chains):
    """The 16 chains of the chip, the partition's in each of its places."""
    chains = list(top_chains)
    for k in range(PARTITIONS):
        copy = f"u_part{k}"
        root, edge = top.clock_branch(copy, CLOCK)
        if (root, edge) != (CLOCK, "rise"):
            raise Unreadable(f"{copy}: clk comes from {root} ({edge})")
        for chain in part_chains:
            index = 4 + 3 * k + chain["index"]
            elements = [{**element, "name": f"{copy}/{element['name']}"} for element in chain["elements"]]
            chains.append({**chain, "index": index, "scan_in": f"scan_in[{index}]",
                           "scan_out": f"scan_out[{index}]", "elements": elements, "copy": copy})
    return chains


# chain file
def write_chain_file(path, level, chains, sram, sources):
    lines = [f"# generated by {GENERATOR} from {sources}; do not edit",
             "# cell rows: chain position instance clock edge kind capture",
             f"level {level}"]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} length {chain['length']} "
                     f"lockups {chain['lockups']} shift {chain['shift']}")
        for position, element in enumerate(chain["elements"]):
            capture = "sram" if element["name"] in sram else "-"
            lines.append(f"{chain['index']} {position} {element['name']} {element['clock']} "
                         f"{element['edge']} {element['kind']} {capture}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# STIL
def quoted(name):
    if '"' in name or any(c.isspace() for c in name):
        raise Unreadable(f"{name!r} cannot be written as a STIL name")
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def repeat(count, character):
    return f"\\r{count} {character}" if count > 1 else character


def segments(chain):
    """Runs of shift stages on one clock, with the elements between them."""
    notes = []
    run = None
    stage = 0
    for element in chain["elements"]:
        if element["kind"] == "flop" and element["edge"] == "rise":
            if run and run["clock"] == element["clock"]:
                run["last"] = element["name"]
                run["count"] += 1
            else:
                run = {"clock": element["clock"], "root": element["root"], "first": element["name"],
                       "last": element["name"], "count": 1, "from": stage}
                notes.append(run)
            stage += 1
        else:
            notes.append({"element": element, "after": stage})
    return notes


def stil_chain(chain, sram):
    cells = [e["name"] for e in chain["elements"] if e["kind"] == "flop" and e["edge"] == "rise"]
    if len(cells) != chain["shift"]:
        raise Unreadable(f"chain {chain['index']}: {len(cells)} shift stages, written {chain['shift']}")
    lines = [f'    ScanChain "chain{chain["index"]}" {{',
             f"        ScanLength {len(cells)};",
             f"        ScanIn {quoted(chain['scan_in'])};",
             f"        ScanOut {quoted(chain['scan_out'])};",
             "        ScanInversion 0;",
             f"        ScanMasterClock {quoted(CLOCK)};"]
    for note in segments(chain):
        if "element" in note:
            element = note["element"]
            if element["kind"] == "lockup":
                text = (f"lockup latch {element['name']} after cell {note['after'] - 1}, "
                        f"open while {element['clock']} is low")
            else:
                text = (f"falling-edge flop {element['name']} on {element['clock']} between cells "
                        f"{note['after'] - 1} and {note['after']}, no shift stage")
        else:
            root = "" if note["root"] == note["clock"] else f" ({note['root']})"
            text = (f"cells {note['from']} to {note['from'] + note['count'] - 1} on {note['clock']}{root}, "
                    "rising edge")
        lines.append(f"        Ann {{* {text} *}}")
    masked = [i for i, name in enumerate(cells) if name in sram]
    if masked:
        lines.append(f"        Ann {{* cells that take SRAM read data in capture: "
                     f"{' '.join(map(str, masked))} *}}")
    lines.append("        ScanCells")
    lines.extend(f"            {quoted(name)}" for name in cells)
    lines[-1] += ";"
    lines.append("    }")
    return lines


def write_stil(path, level, layout, chains, sram, sources, aclk):
    inputs = [p for p in layout["order"] if layout["ports"][p] == "INPUT"]
    outputs = [p for p in layout["order"] if layout["ports"][p] == "OUTPUT"]
    scan_in = [chain["scan_in"] for chain in sorted(chains, key=lambda c: int(BIT.match(c["scan_in"]).group(2)))]
    scan_out = [chain["scan_out"] for chain in sorted(chains, key=lambda c: int(BIT.match(c["scan_out"]).group(2)))]
    tests = [p for p in TEST_PORTS if p in layout["ports"]]
    for port in (CLOCK, "rst_n", "scan_mode", "scan_en", *scan_in, *scan_out):
        if port not in layout["ports"]:
            raise Unreadable(f"{level}: no port {port}")
    data_in = [p for p in inputs if p != CLOCK and p not in tests and p not in scan_in]
    data_out = [p for p in outputs if p not in scan_out]
    held = {p: v for p, v in HELD.items() if p in tests}
    shift, capture = SHIFT_TIMING, CAPTURE_TIMING

    def held_values(scan_en):
        values = [f"{quoted(p)} = {v};" for p, v in held.items()]
        return " ".join([f"{quoted(CLOCK)} = 1;", *values, f'"scan_en" = {scan_en};'])

    falling = [e["name"] for chain in chains for e in chain["elements"] if e["edge"] == "fall"]
    rules = ["ScanLength counts the shift cycles, which are the rising-edge flops, and ScanCells",
             "lists them from ScanIn to ScanOut."]
    if falling or any(chain["lockups"] for chain in chains):
        rules += ["Lockup latches and falling-edge flops are no shift stages; the annotations",
                  "of each chain place them."]
    rules += ["A pattern holds scan_mode at 1 from test_setup on, and rst_n high through every",
              "load_unload and capture; rst_n is pulsed in test_setup only."]
    if "tap_tck" in tests:
        rules += ["In scan mode clk stands in for tck and rst_n for tap_trst_n, so tap_tck and",
                  "tap_trst_n are held at 0."]
    rules += ["SRAM contents are undefined in capture. The cells that each chain's annotations",
              "list as taking SRAM read data capture unknown values: a pattern masks them at",
              "unload and relies neither on them nor, after a second pulse, on the cells that",
              "they feed."]
    if falling:
        rules += [f"Falling-edge flops: {' '.join(falling)}. After a load each holds the value of",
                  "the cell after it, and the first unload cycle overwrites what it captured."]
    text = ["STIL 1.0;",
            f"// generated by {GENERATOR} from {sources}; do not edit",
            "",
            "Header {",
            f'    Title "{level} scan chains and test procedures";',
            f'    Source "{sources}";',
            "    Ann {* " + "\n           ".join(rules) + " *}",
            "}",
            "",
            "Signals {"]
    text += [f"    {quoted(p)} In;" for p in inputs]
    text += [f"    {quoted(p)} Out;" for p in outputs]
    text += ["}", "", "SignalGroups {",
             f'    "si" = {group(scan_in)};',
             f'    "so" = {group(scan_out)};',
             f'    "pi" = {group(data_in)};',
             f'    "po" = {group(data_out)};',
             f'    "test_inputs" = {group(tests)};',
             f'    "all_inputs" = {group(inputs)};',
             f'    "all_outputs" = {group(outputs)};',
             "}", ""]

    def table(name, period, timing):
        return [f'    WaveformTable "{name}" {{',
                f"        Period '{period}ns';",
                "        Waveforms {",
                f"            {quoted(CLOCK)} {{ 01 {{ '0ns' D/U; }} "
                f"P {{ '0ns' U; '{timing['fall']}ns' D; '{timing['rise']}ns' U; }} }}",
                f"            'test_inputs + pi + si' {{ 01 {{ '{timing['input']}ns' D/U; }} }}",
                f"            'all_outputs' {{ LHX {{ '0ns' X; '{timing['strobe']}ns' L/H/X; }} }}",
                "        }",
                "    }"]

    text += ["Timing {"]
    text += ["    Ann {* shift at 25 MHz and capture at 125 MHz; clk rests high between pulses *}"]
    text += table("shift", SHIFT_PERIOD, shift) + table("capture", CAPTURE_PERIOD, capture)
    text += ["}", "", "ScanStructures {"]
    for chain in chains:
        text += stil_chain(chain, sram)
    text += ["}", ""]

    n_si, n_pi, n_out = len(scan_in), len(data_in), len(outputs)
    text += ["Procedures {",
             '    "load_unload" {',
             '        W "shift";',
             f"        C {{ {held_values(1)} \"all_outputs\" = {repeat(n_out, 'X')}; }}",
             '        V { "scan_en" = 1; }',
             f"        Shift {{ V {{ \"si\" = {repeat(n_si, '#')}; \"so\" = {repeat(n_si, '#')}; "
             f"{quoted(CLOCK)} = P; }} }}",
             "    }"]
    modes = [("capture", 1, "one clk pulse: every register captures once")]
    if aclk:
        modes[0] = ("capture", 1, "one clk pulse: every register captures once, the aclk registers "
                                  "where aclk_phase is loaded 1")
    modes.append(("launch_capture", 2, "two clk pulses 8 ns apart: launch and capture at 125 MHz on clk"
                                       + (", and between clk and aclk" if aclk else "")))
    if aclk:
        modes.append(("launch_capture_aclk", 3, "three clk pulses: where aclk_phase is loaded 1, aclk "
                                                "pulses with the first and the third, 16 ns apart"))
    for name, pulses, note in modes:
        text += [f'    "{name}" {{',
                 f"        Ann {{* {note} *}}",
                 '        W "capture";',
                 f"        C {{ {held_values(0)} \"all_outputs\" = {repeat(n_out, 'X')}; }}",
                 f"        V {{ \"pi\" = {repeat(n_pi, '#')}; }}",
                 f"        V {{ \"all_outputs\" = {repeat(n_out, '#')}; }}",
                 f"        V {{ {quoted(CLOCK)} = P; \"all_outputs\" = {repeat(n_out, 'X')}; }}"]
        text += [f"        V {{ {quoted(CLOCK)} = P; }}"] * (pulses - 1)
        text += ["    }"]
    text += ["}", ""]

    resets = " ".join(f"{quoted(p)} = {'0' if p == 'rst_n' else v};" for p, v in held.items())
    text += ["MacroDefs {",
             '    "test_setup" {',
             "        Ann {* scan mode for the whole test, then one reset pulse with clk at rest *}",
             '        W "shift";',
             f"        V {{ {quoted(CLOCK)} = 1; {resets} \"scan_en\" = 0; \"pi\" = {repeat(n_pi, '0')}; "
             f"\"all_outputs\" = {repeat(n_out, 'X')}; }}",
             '        V { "rst_n" = 1; }',
             "    }",
             "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes the scan chain definition of a level for the test flow, as STIL and as a "
                    "plain chain file, from the final netlists and the stitch's chain files.",
        epilog="Exits 1 when an input is missing or unreadable, or when a netlist and its chain file disagree.")
    parser.add_argument("--level", choices=list(LEVELS), required=True)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/final and LEVEL/scan_stitch")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT))
    parser.add_argument("--out", help="folder for the files, by default BUILD/LEVEL/views")
    args = parser.parse_args()

    names = ["trk_part"] if args.level == "trk_part" else ["trk_part", "trk_top"]
    out = args.out or os.path.join(args.build, args.level, "views")
    try:
        cells = read_liberty(os.path.join(args.kit, LIBERTY))
        macros = read_lef_pins([os.path.join(args.kit, path) for path in MACROS])
        masters = {name: set(cell["pins"]) for name, cell in cells.items()}
        masters.update({name: set(pins) for name, pins in macros.items()})
        levels = {}
        chains = {}
        for name in names:
            layout = read_netlist(os.path.join(args.build, name, "final", f"{name}.v"), name, masters)
            written, chains[name] = read_chains(os.path.join(args.build, name, "scan_stitch", f"{name}.chains"))
            if written != name:
                raise Unreadable(f"{name}: the chain file is of {written}")
            if name == "trk_part":
                macros["trk_part"] = {port: direction.lower() for port, direction in layout["ports"].items()}
                masters["trk_part"] = set(layout["ports"])
            levels[name] = Level(name, layout, cells, macros)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"scan views: cannot be written: {error}")
        return 1

    try:
        for name, level in levels.items():
            check_level(level, chains[name])
            if name == "trk_top":
                check_partitions(level)
            if level.problems:
                for problem in list(dict.fromkeys(level.problems))[:20]:
                    print(f"scan views: {name}: {problem}")
                print(f"scan views: {name}: the final netlist and the stitch's chain file disagree")
                return 1
        for port in REPLACED:
            if port in levels[args.level].layout["ports"]:
                unused_in_scan_mode(levels[args.level], port)
        described = {name: describe(level, chains[name]) for name, level in levels.items()}
        found = sram_captures(levels)
    except (Unreadable, KeyError) as error:
        print(f"scan views: cannot be written: {error}")
        return 1

    part_sram = {name for _, name in found["trk_part"]}
    if args.level == "trk_part":
        view = described["trk_part"]
        sram = part_sram
        sources = "the final netlist trk_part.v and the stitch's trk_part.chains"
        aclk = False
    else:
        view = top_view(levels["trk_top"], described["trk_top"], described["trk_part"])
        sram = {name for _, name in found["trk_top"]}
        sram |= {f"u_part{k}/{name}" for k in range(PARTITIONS) for name in part_sram}
        sram |= {f"{copy}/{name}" for copy, name in found["trk_part"] if copy is not None}
        sources = "the final netlists trk_top.v and trk_part.v and the stitch's trk_top.chains and trk_part.chains"
        aclk = any(e["clock"] == "aclk" for chain in view for e in chain["elements"])
    os.makedirs(out, exist_ok=True)
    layout = levels[args.level].layout
    try:
        write_stil(os.path.join(out, f"{args.level}.stil"), args.level, layout, view, sram, sources, aclk)
        write_chain_file(os.path.join(out, f"{args.level}_chains.txt"), args.level, view, sram, sources)
    except (OSError, Unreadable) as error:
        print(f"scan views: cannot be written: {error}")
        return 1

    for chain in view:
        clocks = {}
        for element in chain["elements"]:
            if element["kind"] == "flop":
                clocks[element["clock"]] = clocks.get(element["clock"], 0) + 1
        captures = sum(1 for e in chain["elements"] if e["name"] in sram)
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['copy'] or args.level}, "
              f"{chain['length']} flops, {chain['shift']} shift cycles, flops on "
              f"{', '.join(f'{clock} {count}' for clock, count in clocks.items())}, "
              f"{chain['lockups']} lockups, {captures} take SRAM data")
    print(f"scan views: {len(view)} chains, {sum(c['length'] for c in view)} flops, "
          f"{sum(c['lockups'] for c in view)} lockups, {len(sram)} flops take SRAM data, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
