#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan")
sys.path.insert(0, BENCH)
from check_stil import TIME, Fault, check, parse, tokens  # noqa: E402
from run_shift import chain_file, output_pin, read_chain_file, write_bench_chains  # noqa: E402
from shift_files import write_file_list  # noqa: E402

# The reference capture holds these ports where the level has them. Every
# other input but clk takes the pattern's random data.
REFERENCE = {"rst_n": 1, "scan_mode": 1, "scan_en": 0, "tap_tck": 0, "tap_trst_n": 0}
CLOCK = "clk"

# The capture procedures of each level and their clk pulses at 125 MHz, as the
# specification gives them (section Scan and Scan chains, Procedures); the
# reference pulses clk this many times.
PULSES = {"capture": 1, "launch_capture": 2, "launch_capture_aclk": 3}
PROCEDURES = {"trk_part": ["capture", "launch_capture"],
              "trk_top": ["capture", "launch_capture", "launch_capture_aclk"]}

# Wrong copies of a procedure: the procedure that each changes, and a list of
# (pattern, replacement) that must match exactly once inside it. A copy named
# for the bench (no procedure) changes the bench's expected values instead.
WRONG = {
    "late_scan_en": ("capture", [
        (r'(C \{[^}]*"scan_en" = )0;', r"\g<1>1;"),
        (r'(\n( *)V \{ "clk" = P;[^\n]*)', r'\1\n\2V { "scan_en" = 0; }'),
    ]),
    "reset_in_capture": ("capture", [
        (r'(C \{[^}]*"rst_n" = )1;', r"\g<1>0;"),
        (r'V \{ "all_outputs" = ', 'V { "rst_n" = 1; "all_outputs" = '),
    ]),
    # the launch pulse alone: the second pulse's vector is left out
    "launch_second_pulse_dropped": ("launch_capture", [
        (r'(V \{ "clk" = P;[^\n]*\n)( *)V \{ "clk" = P; \}\n', r"\1"),
    ]),
    # scan_en held high through the launch pulse and lowered with the second
    "launch_late_scan_en": ("launch_capture", [
        (r'(C \{[^}]*"scan_en" = )0;', r"\g<1>1;"),
        (r'(\n *V \{ "clk" = P;[^\n]*\n *V \{ )("clk" = P; \})', r'\1"scan_en" = 0; \2'),
    ]),
    # one output's expected value inverted in the bench's reference
    "wrong_expected_output": (None, []),
    # the bench takes aclk_phase as loaded with the other value when it judges the aclk registers
    "aclk_phase_inverted": (None, []),
    # the first SRAM read register left out of the STIL's list (the whole file is changed)
    "sram_note_short": ("", [
        (r"(cells that take SRAM read data in capture: )\d+ ", r"\g<1>"),
    ]),
}

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


class CaptureError(Exception):
    pass


def netlist_ports(path, module):
    """Ports of MODULE in a netlist, in declaration order: (name, direction, bits from msb)."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if direction == "inout":
                    raise CaptureError(f"{path}: inout port {name}")
                bits = list(range(int(msb), int(lsb) - 1, -1)) if msb else [None]
                ports.append((name, direction, bits))
    if not ports:
        raise CaptureError(f"{path}: no ports of module {module}")
    return ports


def wrong_copy(source, target, fault):
    procedure, changes = WRONG[fault]
    with open(source) as handle:
        text = handle.read()
    if procedure == "":
        for pattern, replacement in changes:
            text, count = re.subn(pattern, replacement, text, count=1)
            if count != 1:
                raise CaptureError(f"{fault}: {pattern} matched nowhere in {source}")
        with open(target, "w") as handle:
            handle.write(text)
        return
    start = text.find(f'"{procedure}" {{', text.find("\nProcedures {"))
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        raise CaptureError(f"{source}: no {procedure} procedure to change")
    block = text[start:end + 1]
    for pattern, replacement in changes:
        block, count = re.subn(pattern, replacement, block, count=2)
        if count != 1:
            raise CaptureError(f"{fault}: {pattern} matched {count} times in the {procedure} procedure")
    with open(target, "w") as handle:
        handle.write(text[:start] + block + text[end + 1:])


class Stil:
    """The parts of a STIL file that the capture bench runs."""

    def __init__(self, path):
        checker = check(path)
        if checker.faults:
            raise CaptureError(f"{path}: {checker.faults[0]} ({len(checker.faults)} faults)")
        self.checker = checker
        self.signals = checker.signals
        with open(path) as handle:
            statements, _ = parse(list(tokens(handle.read())))
        self.tables = {}
        self.chains = []
        self.procedures = {}
        for statement in statements[1:]:
            block = statement.block or []
            if statement.head() == "Timing":
                self.read_timing(block)
            elif statement.head() == "ScanStructures":
                self.read_chains(block)
            elif statement.head() in ("Procedures", "MacroDefs"):
                for procedure in block:
                    if procedure.words[0][0] != "ann":
                        self.procedures[procedure.words[0][1]] = procedure.block

    def members(self, word, line):
        members = self.checker.resolve(word, line)
        if self.checker.faults:
            raise CaptureError(self.checker.faults[-1])
        return members

    def read_timing(self, block):
        for table in block:
            if table.words[0][0] == "ann":
                continue
            period = None
            waves = {}
            for statement in table.block:
                if statement.head() == "Period":
                    period = round(float(TIME.match(statement.words[1][1]).group(1)) * 1000)
                elif statement.head() == "Waveforms":
                    for entry in statement.block:
                        if entry.words[0][0] == "ann":
                            continue
                        for wave in entry.block:
                            characters = wave.words[0][1]
                            for index, character in enumerate(characters):
                                events = []
                                for event in wave.block:
                                    time = round(float(TIME.match(event.words[0][1]).group(1)) * 1000)
                                    items = event.words[1][1].split("/")
                                    events.append((time, items[index] if len(items) > 1 else items[0]))
                                for member in self.members(entry.words[0], entry.line):
                                    waves[(member, character)] = events
            self.tables[table.words[1][1]] = (period, waves)

    def read_chains(self, block):
        for chain in block:
            if chain.words[0][0] == "ann":
                continue
            fields = {"name": chain.words[1][1], "notes": []}
            for statement in chain.block:
                head = statement.head()
                if statement.words[0][0] == "ann":
                    fields["notes"].append(" ".join(statement.words[0][1].split()))
                elif head == "ScanCells":
                    fields["cells"] = [word[1] for word in statement.words[1:]]
                elif head in ("ScanLength", "ScanIn", "ScanOut"):
                    fields[head] = statement.words[1][1]
            fields["length"] = int(fields["ScanLength"])
            fields["unknown"] = set()
            fields["between"] = set()
            fields["clocks"] = {}
            for note in fields["notes"]:
                match = re.match(r"^cells (\d+) to (\d+) on (\w+)", note)
                if match:
                    for index in range(int(match.group(1)), int(match.group(2)) + 1):
                        fields["clocks"][index] = match.group(3)
                match = re.match(r"^cells that take SRAM read data in capture: ([\d ]+)$", note)
                if match:
                    fields["unknown"] |= {int(index) for index in match.group(1).split()}
                match = re.match(r"^falling-edge flop (\S+) on \S+ between cells (\d+) and (\d+), no shift stage$",
                                 note)
                if match:
                    fields["between"].add((match.group(1), int(match.group(2)), int(match.group(3))))
                match = re.match(r"^lockup latch (\S+) after cell (\d+), open while \S+ is low$", note)
                if match:
                    fields["between"].add((match.group(1), int(match.group(2)), int(match.group(2)) + 1))
            self.chains.append(fields)


class Writer:
    """SystemVerilog of the procedures, one task a procedure."""

    def __init__(self, stil, inputs, outputs, load_chain, unload_chain, cycles):
        self.stil = stil
        self.inputs = inputs
        self.outputs = outputs
        self.load_chain = load_chain
        self.unload_chain = unload_chain
        self.cycles = cycles
        self.lines = []

    def assign(self, statement, state):
        words = statement.words
        members = self.stil.members(words[0], statement.line)
        values = [word[1] for word in words[2:]]
        characters = ""
        at = 0
        while at < len(values):
            repeat = re.match(r"^\\r(\d+)$", values[at])
            if repeat:
                characters += values[at + 1] * int(repeat.group(1))
                at += 2
            else:
                characters += values[at]
                at += 1
        for member, character in zip(members, characters):
            state[member] = character

    def vector(self, name, table, state, shifting, indent):
        period, waves = self.stil.tables[table]
        actions = []
        for signal, character in state.items():
            direction = self.stil.signals[signal]
            if character == "#":
                wave = waves.get((signal, "0" if direction == "In" else "L"))
                other = waves.get((signal, "1" if direction == "In" else "H"))
                if wave is None or other is None or [t for t, _ in wave] != [t for t, _ in other]:
                    raise CaptureError(f"{name}: {signal} has no data waveform in {table}")
            else:
                wave = waves.get((signal, character))
                if wave is None:
                    raise CaptureError(f"{name}: {signal} has no waveform {character} in {table}")
            for time, event in wave:
                action = self.action(name, signal, direction, character, event, shifting)
                if action:
                    actions.append((time, action))
        now = 0
        for time, action in sorted(actions, key=lambda item: item[0]):
            if time > now:
                self.lines.append(f"{indent}#{time - now}ps;")
                now = time
            self.lines.append(f"{indent}{action}")
        self.lines.append(f"{indent}#{period - now}ps;")

    def action(self, name, signal, direction, character, event, shifting):
        if direction == "In":
            index = self.inputs[signal]
            if character != "#":
                value = {"D": "1'b0", "U": "1'b1", "Z": "1'bz", "N": "1'bx"}.get(event)
                if value is None:
                    raise CaptureError(f"{name}: event {event} on input {signal}")
                return f"port_in[{index}] = {value};"
            if event not in "DU":
                raise CaptureError(f"{name}: data event {event} on input {signal}")
            if signal in self.load_chain:
                if not shifting:
                    raise CaptureError(f"{name}: scan data on {signal} outside Shift")
                return f"port_in[{index}] = load_bit({self.load_chain[signal]}, cycle);"
            return f"port_in[{index}] = data[pattern][{index}];"
        if event in "XxN":
            return None
        if character != "#" or event not in "LH":
            raise CaptureError(f"{name}: expected value {character} on output {signal}")
        if signal in self.unload_chain and shifting:
            return f"unload_bit({self.unload_chain[signal]}, cycle, port_out[{self.outputs[signal]}]);"
        if shifting:
            raise CaptureError(f"{name}: output {signal} strobed in Shift, where only scan outputs are")
        return f"strobe_output({self.outputs[signal]});"

    def procedure(self, name, statements, table=None, state=None, shifting=False, indent="    "):
        state = {} if state is None else state
        for statement in statements:
            head = statement.head()
            if statement.words[0][0] == "ann":
                continue
            if head == "W":
                table = statement.words[1][1]
            elif head in ("C", "V"):
                for item in statement.block:
                    if item.words[0][0] != "ann":
                        self.assign(item, state)
                if head == "V":
                    self.vector(name, table, state, shifting, indent)
            elif head == "Shift" and not shifting:
                self.lines.append(f"{indent}for (int cycle = 0; cycle < {self.cycles}; cycle++) begin")
                table = self.procedure(name, statement.block, table, state, True, indent + "  ")
                self.lines.append(f"{indent}end")
            else:
                raise CaptureError(f"{name}: statement {head} is not run by the capture bench")
        return table

    def task(self, name, statements):
        self.lines.append(f"task automatic {name}();")
        self.procedure(name, statements)
        self.lines.append("endtask")
        self.lines.append("")


MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def macro_outputs(level, netlists):
    """Hierarchical names of the A_DOUT pins of every SRAM under LEVEL, through the instances of
    the other netlists' modules (the partition at the top)."""
    macros, instances = {}, {}
    for path in netlists:
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    macros.setdefault(module, [])
                    instances.setdefault(module, [])
                    continue
                if module is None:
                    continue
                match = MACRO.match(line)
                if match:
                    macros[module].append(match.group(2))
                    continue
                match = INSTANCE.match(line)
                if match:
                    instances[module].append((match.group(1), match.group(2)))
    if level not in macros:
        raise CaptureError(f"no module {level} in the netlists")

    def part(name):
        # an escaped name ends at a space
        return f"{name} " if name.startswith("\\") else name

    def walk(module, prefix, depth):
        if depth > 4:
            raise CaptureError(f"instances nest too deep under {module}")
        found = [f"{prefix}{part(name)}.A_DOUT" for name in macros[module]]
        for kind, name in instances[module]:
            if kind in macros:
                found += walk(kind, f"{prefix}{part(name)}.", depth + 1)
        return found

    return walk(level, "dut.", 0)


def svh_array(name, values):
    rows = [", ".join(map(str, values[i:i + 32])) for i in range(0, len(values), 32)]
    return f"localparam int {name} [{len(values)}] = '{{\n  " + ",\n  ".join(rows) + "};\n"


def write_bench(args, out, stil_path):
    stil = Stil(stil_path)
    chains = read_chain_file(args.chains or chain_file(args.build, args.level), args.level)
    write_bench_chains(args.chains or chain_file(args.build, args.level), args.level, out)

    # level ports against the STIL's signals, one bit a signal
    ports = netlist_ports(args.netlist[0], args.level)
    inputs, outputs = {}, {}
    connections = []
    for name, direction, bits in ports:
        table = inputs if direction == "input" else outputs
        vector = "port_in" if direction == "input" else "port_out"
        first = len(table)
        for offset, bit in enumerate(bits):
            table[name if bit is None else f"{name}[{bit}]"] = first + len(bits) - 1 - offset
        connections.append(f"    .{name}({vector}[{first + len(bits) - 1}:{first}])")
    for signal in [*inputs, *outputs]:
        expected = "In" if signal in inputs else "Out"
        if stil.signals.get(signal) != expected:
            raise CaptureError(f"port {signal} is no {expected} signal of the STIL")
    extra = set(stil.signals) - set(inputs) - set(outputs)
    if extra:
        raise CaptureError(f"STIL signals that the netlist lacks: {sorted(extra)[:5]}")

    # STIL chains against the chain file, by their ports and rising-edge cells
    if len(stil.chains) != len(chains):
        raise CaptureError(f"{len(stil.chains)} chains in the STIL, {len(chains)} in the chain file")
    by_port = {f"scan_in[{chain['scan_in']}]": chain for chain in chains}
    load_chain, unload_chain = {}, {}
    unknown = set()
    clocks, cell_clocks = {}, {}
    for stil_chain in stil.chains:
        chain = by_port.get(stil_chain.get("ScanIn"))
        if chain is None or stil_chain.get("ScanOut") != f"scan_out[{chain['scan_out']}]":
            raise CaptureError(f"STIL chain {stil_chain['name']} is on ports no chain of the chain file has")
        rising = [i for i, (_, edge, kind) in enumerate(chain["cells"]) if kind == "flop" and edge == "rise"]
        names = [chain["cells"][i][0].replace("/", ".") for i in rising]
        cells = [name.replace("/", ".") for name in stil_chain["cells"]]
        between = set()
        for position, (name, edge, kind) in enumerate(chain["cells"]):
            if kind != "flop" or edge != "rise":
                before = sum(1 for i in rising if i < position)
                between.add((name, before - 1, before))
        if cells != names or stil_chain["length"] != chain["shift"] or stil_chain["between"] != between:
            raise CaptureError(f"STIL chain {stil_chain['name']} differs from chain {chain['index']} of the "
                               f"chain file")
        for index in stil_chain["unknown"]:
            if index >= len(rising):
                raise CaptureError(f"STIL chain {stil_chain['name']}: unknown cell {index} past its end")
            unknown.add((chain["index"], rising[index]))
        if sorted(stil_chain["clocks"]) != list(range(len(rising))):
            raise CaptureError(f"STIL chain {stil_chain['name']} gives no clock to some of its cells")
        for index, clock in stil_chain["clocks"].items():
            clocks.setdefault(clock, len(clocks))
            cell_clocks[(chain["index"], rising[index])] = clocks[clock]
        load_chain[stil_chain["ScanIn"]] = chain["index"]
        unload_chain[stil_chain["ScanOut"]] = chain["index"]

    # per cell: kind, mask, and the cell whose loaded bit it holds after a load
    kinds, masks, holds, stage_cells, stage_base = [], [], [], [], []
    deposits, clock_of_cell = [], []
    alternate = -1
    cell = 0
    for chain in chains:
        stage_base.append(len(stage_cells))
        for position, (name, edge, kind) in enumerate(chain["cells"]):
            kinds.append({"rise": 0, "fall": 1}.get(edge, 2) if kind == "flop" else 2)
            masks.append(1 if (chain["index"], position) in unknown else 0)
            clock_of_cell.append(cell_clocks.get((chain["index"], position), -1))
            if kind == "flop" and edge == "rise":
                stage_cells.append(cell)
                holds.append(cell)
            elif kind == "flop":
                following = [i for i in range(position + 1, len(chain["cells"]))
                             if chain["cells"][i][2] == "flop" and chain["cells"][i][1] == "rise"]
                if not following:
                    raise CaptureError(f"falling-edge flop {name} ends chain {chain['index']}")
                holds.append(cell + following[0] - position)
            else:
                holds.append(-1)
            # The cell models hold Q and Q_N in registers of their own, so both are set.
            if kind == "flop":
                state = output_pin(name)[:-len(".Q")]
                deposits.append(f"  {state}.IQ = deposit_bit(pattern, {cell});")
                deposits.append(f"  {state}._00_ = deposit_bit(pattern, {cell});")
            if args.alternate and name.startswith(args.alternate):
                alternate = cell
            cell += 1
    if args.alternate and alternate < 0:
        raise CaptureError(f"no cell {args.alternate} on the chains")

    # the clock pins of the first and last flop of each clock, whose edges
    # show where that clock pulses
    probes = []
    flat = [(name, kind, edge) for chain in chains for name, edge, kind in chain["cells"]]
    for clock in range(len(clocks)):
        members = [i for i, (name, kind, edge) in enumerate(flat)
                   if kind == "flop" and edge == "rise" and clock_of_cell[i] == clock]
        if not members:
            raise CaptureError(f"no flop on clock {clock}")
        for index in sorted({members[0], members[-1]}):
            probes.append((clock, output_pin(flat[index][0])[:-len(".Q")] + ".CLK"))

    # reference settings, and the procedures as the STIL gives them
    reference_ports = [inputs[name] for name in REFERENCE if name in inputs]
    reference_values = [REFERENCE[name] for name in REFERENCE if name in inputs]
    for name in ("rst_n", "scan_mode", "scan_en", CLOCK):
        if name not in inputs:
            raise CaptureError(f"the level has no input {name}")
    scan_ports = {inputs[name] for name in load_chain}
    data_ports = [0 if index in reference_ports or index == inputs[CLOCK] or index in scan_ports else 1
                  for index in range(len(inputs))]
    cycles = max(chain["length"] for chain in stil.chains)
    writer = Writer(stil, inputs, outputs, load_chain, unload_chain, cycles)
    for name in ("test_setup", "load_unload"):
        if name not in stil.procedures:
            raise CaptureError(f"the STIL has no {name}")
        writer.task(name, stil.procedures[name])

    # every capture procedure of the level, and no other, each run on its own patterns
    level_procedures = PROCEDURES[args.level]
    others = sorted(set(stil.procedures) - {"test_setup", "load_unload"} - set(level_procedures))
    if others:
        raise CaptureError(f"the STIL has procedures that the specification does not give: {others}")
    for name in level_procedures:
        if name not in stil.procedures:
            raise CaptureError(f"the STIL has no {name}")
    procedures = args.procedure or level_procedures
    for name in procedures:
        if name not in level_procedures:
            raise CaptureError(f"{name} is no capture procedure of {args.level}")
        writer.task(name, stil.procedures[name])
    pattern_procedure = [index for index in range(len(procedures)) for _ in range(args.patterns)]

    # every SRAM output is unknown in the reference, as the pattern generator treats them
    macros = macro_outputs(args.level, args.netlist)
    if not macros:
        raise CaptureError("no SRAM in the netlists")
    wrong_output = 0 if args.wrong == "wrong_expected_output" else -1
    if args.wrong == "aclk_phase_inverted" and alternate < 0:
        raise CaptureError("aclk_phase_inverted needs --alternate")

    with open(os.path.join(out, "scan_capture.svh"), "w") as handle:
        handle.write(f"localparam int INPUTS = {len(inputs)};\n")
        handle.write(f"localparam int OUTPUTS = {len(outputs)};\n")
        handle.write(f"localparam int PATTERNS = {len(pattern_procedure)};\n")
        handle.write(f"localparam int LOAD_CYCLES = {cycles};\n")
        handle.write(f"localparam int CLOCK = {inputs[CLOCK]};\n")
        handle.write(f"localparam int ALTERNATE = {alternate};\n")
        handle.write(f"localparam int WRONG_OUTPUT = {wrong_output};\n")
        handle.write(f"localparam bit ACLK_INVERTED = {int(args.wrong == 'aclk_phase_inverted')};\n")
        handle.write(f"localparam int PROCEDURES = {len(procedures)};\n")
        names = ", ".join(f'"{name}"' for name in procedures)
        handle.write(f"localparam string PROCEDURE_NAME [PROCEDURES] = '{{{names}}};\n")
        handle.write(svh_array("PROCEDURE_PULSES", [PULSES[name] for name in procedures]))
        handle.write(f"localparam int MAX_PULSES = {max(PULSES[name] for name in procedures)};\n")
        handle.write(svh_array("PATTERN_PROCEDURE", pattern_procedure))
        handle.write(svh_array("REFERENCE_PORT", reference_ports))
        handle.write(svh_array("REFERENCE_VALUE", reference_values))
        handle.write(svh_array("DATA_PORT", data_ports))
        handle.write(svh_array("CELL_KIND", kinds))
        handle.write(svh_array("CELL_SRAM", masks))
        handle.write(svh_array("CELL_HOLDS", holds))
        handle.write(svh_array("CELL_CLOCK", clock_of_cell))
        names = ", ".join(f'"{name}"' for name in clocks)
        handle.write(f"localparam int CLOCKS = {len(clocks)};\nlocalparam string CLOCK_NAME [CLOCKS] = '{{{names}}};\n")
        handle.write(svh_array("STAGE_CELL", stage_cells))
        handle.write(svh_array("STAGE_BASE", stage_base))
        output_names = [name for name, _ in sorted(outputs.items(), key=lambda item: item[1])]
        handle.write(f"localparam string OUTPUT_NAME [OUTPUTS] = '{{\n  " +
                     ",\n  ".join(f'"{name}"' for name in output_names) + "};\n")
        handle.write(f"localparam int PROBES = {len(probes)};\n")
        handle.write(svh_array("PROBE_CLOCK", [clock for clock, _ in probes]))
        handle.write("wire clock_probe [PROBES];\n")
        handle.write("".join(f"assign clock_probe[{j}] = {pin};\n" for j, (_, pin) in enumerate(probes)))
        handle.write(f"logic [INPUTS-1:0] port_in;\nwire [OUTPUTS-1:0] port_out;\n")
        handle.write(f"{args.level} dut (\n" + ",\n".join(connections) + ");\n")
    with open(os.path.join(out, "scan_procedures.svh"), "w") as handle:
        handle.write("task automatic deposit(int pattern);\n" + "\n".join(deposits) + "\nendtask\n\n")
        handle.write("task automatic sram_outputs_unknown();\n" +
                     "".join(f"  force {macro} = 'x;\n" for macro in macros) + "endtask\n\n")
        handle.write("task automatic sram_outputs_free();\n" +
                     "".join(f"  release {macro};\n" for macro in macros) + "endtask\n\n")
        handle.write("\n".join(writer.lines) + "\n")
        handle.write("task automatic run_procedure(int index);\n  case (index)\n" +
                     "".join(f"    {index}: {name}();\n" for index, name in enumerate(procedures)) +
                     '    default: $fatal(1, "no procedure %0d", index);\n  endcase\nendtask\n')

    error = write_file_list(out, args.level, os.path.join(BENCH, "scan_capture_tb.sv"), args.netlist)
    if error:
        raise CaptureError(error)
    return len(chains), sum(masks), len(deposits) // 2, procedures, len(macros)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the capture bench of a level: its ports, chains, masks and the STIL's procedures "
                    "as tasks, and the file list.",
        epilog="Exits 1 when the STIL, the chain file or a netlist is missing or cannot be read, when they "
               "disagree, and when a procedure holds a statement that the bench cannot run.")
    parser.add_argument("--level", choices=["trk_part", "trk_top"], required=True)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/views")
    parser.add_argument("--stil", help="STIL file of the level, by default BUILD/LEVEL/views/LEVEL.stil")
    parser.add_argument("--chains", help="chain file of the level, by default BUILD/LEVEL/views/LEVEL_chains.txt")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, and of the partition for the top")
    parser.add_argument("--wrong", choices=sorted(WRONG),
                        help="run a wrong copy of a procedure, written to OUT, or wrong expected values")
    parser.add_argument("--procedure", action="append", choices=sorted(PULSES),
                        help="run only this capture procedure (repeatable); by default every one of the level")
    parser.add_argument("--patterns", type=int, default=2,
                        help="patterns loaded, captured and unloaded for each procedure")
    parser.add_argument("--alternate", help="cell loaded 1 in even patterns and 0 in odd ones")
    parser.add_argument("--out", required=True, help="folder for the bench files")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    stil = args.stil or os.path.join(args.build, args.level, "views", f"{args.level}.stil")
    try:
        if args.wrong and WRONG[args.wrong][0] is not None:
            copy = os.path.join(out, f"{args.level}.stil")
            wrong_copy(stil, copy, args.wrong)
            stil = copy
        chains, masked, flops, procedures, macros = write_bench(args, out, stil)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, Fault, CaptureError) as error:
        print(f"capture files: {error}")
        return 1
    print(f"capture files: {chains} chains, {flops} flops deposited, {masked} SRAM read registers listed, "
          f"{macros} SRAM outputs unknown in the reference, procedures {' '.join(procedures)}, "
          f"{args.patterns} patterns each, from {stil}, {out}/files.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
