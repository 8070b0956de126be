#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""\s+|//[^\n]*|Ann\s*\{\*(?P<ann>.*?)\*\}|"(?P<string>[^"]*)"|'(?P<expr>[^']*)'"""
                   r"""|(?P<mark>[{};=])|(?P<word>[^\s{};="']+)""", re.S)
BLOCKS = {"STIL", "Header", "Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures", "MacroDefs",
          "PatternBurst", "PatternExec", "Pattern"}
DIRECTIONS = {"In", "Out", "InOut", "Supply", "Pseudo"}
DRIVE = set("DUZPN")
COMPARE = set("LHXTVlhxtv")
TIME = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*ns\s*$")


class Fault(Exception):
    pass


class Statement:
    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def head(self):
        return self.words[0][1] if self.words else None


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"line {line}: cannot read {text[position:position + 20]!r}")
        for kind in ("ann", "string", "expr", "mark", "word"):
            if match.group(kind) is not None:
                yield kind, match.group(kind), line
                break
        line += match.group(0).count("\n")
        position = match.end()


def parse(items, index=0, depth=0):
    """Statements up to the closing brace of the block, or the end of the file."""
    statements = []
    words = []
    while index < len(items):
        kind, value, line = items[index]
        index += 1
        if kind == "ann":
            if words:
                raise Fault(f"line {line}: annotation inside a statement")
            statements.append(Statement([("ann", value)], None, line))
        elif (kind, value) == ("mark", ";"):
            if not words:
                raise Fault(f"line {line}: empty statement")
            statements.append(Statement(words, None, words[0][2]))
            words = []
        elif (kind, value) == ("mark", "{"):
            block, index = parse(items, index, depth + 1)
            statements.append(Statement(words, block, words[0][2] if words else line))
            words = []
        elif (kind, value) == ("mark", "}"):
            if words or depth == 0:
                raise Fault(f"line {line}: unexpected closing brace")
            return statements, index
        else:
            words.append((kind, value, line))
    if words or depth:
        raise Fault("the file ends inside a statement or block")
    return statements, index


class Checker:
    def __init__(self):
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.cells = {}
        self.faults = []

    def fault(self, line, text):
        self.faults.append(f"line {line}: {text}")

    def resolve(self, word, line):
        kind, value = word[0], word[1]
        if kind == "string":
            if value in self.signals:
                return [value]
            if value in self.groups:
                return self.groups[value]
            self.fault(line, f"{value} is neither a signal nor a group")
            return []
        if kind == "expr":
            members = []
            for sign, quoted, bare in re.findall(r'([+-]?)\s*(?:"([^"]*)"|([A-Za-z_]\w*))', value):
                names = self.resolve(("string", quoted or bare), line)
                members = [m for m in members if m not in names] if sign == "-" else members + names
            if not members:
                self.fault(line, f"empty signal expression '{value}'")
            return members
        self.fault(line, f"{value} is no signal reference")
        return []

    def signals_block(self, block):
        for statement in block:
            words = statement.words
            if words[0][0] == "ann":
                continue
            if len(words) != 2 or words[0][0] != "string" or words[1][1] not in DIRECTIONS:
                self.fault(statement.line, "a signal is a quoted name and a direction")
                continue
            if words[0][1] in self.signals:
                self.fault(statement.line, f"signal {words[0][1]} twice")
            self.signals[words[0][1]] = words[1][1]

    def groups_block(self, block):
        for statement in block:
            words = statement.words
            if words[0][0] == "ann":
                continue
            if len(words) != 3 or words[1][1] != "=" or words[0][0] != "string":
                self.fault(statement.line, "a group is a quoted name, = and an expression")
                continue
            name = words[0][1]
            if name in self.signals or name in self.groups:
                self.fault(statement.line, f"group {name} repeats a name")
            members = self.resolve(words[2], statement.line)
            if len(set(members)) != len(members):
                self.fault(statement.line, f"group {name} holds a signal twice")
            self.groups[name] = members

    def timing_block(self, block):
        for table in block:
            if table.words[0][0] == "ann":
                continue
            if table.head() != "WaveformTable" or len(table.words) != 2 or table.block is None:
                self.fault(table.line, "Timing holds WaveformTable blocks")
                continue
            name = table.words[1][1]
            period = None
            waves = {}
            entries = []
            for statement in table.block:
                if statement.head() == "Period" and len(statement.words) == 2:
                    match = TIME.match(statement.words[1][1])
                    period = float(match.group(1)) if match else None
                    if period is None:
                        self.fault(statement.line, "unreadable period")
                elif statement.head() == "Waveforms" and statement.block is not None:
                    entries = statement.block
                elif statement.words[0][0] != "ann":
                    self.fault(statement.line, f"{statement.head()} in a WaveformTable")
            if period is None:
                self.fault(table.line, f"WaveformTable {name} has no period")
                continue
            for entry in entries:
                if entry.words[0][0] == "ann":
                    continue
                if len(entry.words) != 1 or entry.block is None:
                    self.fault(entry.line, "a waveform entry is a signal reference and a block")
                    continue
                members = self.resolve(entry.words[0], entry.line)
                for wave in entry.block:
                    characters = wave.words[0][1] if wave.words else ""
                    if len(wave.words) != 1 or wave.block is None:
                        self.fault(wave.line, "a waveform is its characters and a block of events")
                        continue
                    last = -1.0
                    for event in wave.block:
                        if len(event.words) != 2 or event.words[0][0] != "expr":
                            self.fault(event.line, "an event is a time and its events")
                            continue
                        match = TIME.match(event.words[0][1])
                        if not match:
                            self.fault(event.line, f"unreadable time {event.words[0][1]}")
                            continue
                        time = float(match.group(1))
                        if time < last or time >= period:
                            self.fault(event.line, f"time {time} ns out of order or past the period")
                        last = time
                        events = event.words[1][1].split("/")
                        if len(events) not in (1, len(characters)):
                            self.fault(event.line, f"{len(events)} events for {len(characters)} characters")
                        for item in events:
                            if len(item) != 1 or item not in DRIVE | COMPARE:
                                self.fault(event.line, f"unknown event {item}")
                            elif any(self.signals.get(m) == "In" for m in members) and item in COMPARE:
                                self.fault(event.line, f"compare event {item} on an input")
                            elif any(self.signals.get(m) == "Out" for m in members) and item in DRIVE - {"N"}:
                                self.fault(event.line, f"drive event {item} on an output")
                    for member in members:
                        for character in characters:
                            key = (member, character)
                            if key in waves:
                                self.fault(wave.line, f"{member} has waveform {character} twice in {name}")
                            waves[key] = True
            self.tables[name] = waves

    def scan_block(self, block):
        for chain in block:
            if chain.words[0][0] == "ann":
                continue
            if chain.head() != "ScanChain" or chain.block is None or len(chain.words) != 2:
                self.fault(chain.line, "ScanStructures holds ScanChain blocks")
                continue
            name = chain.words[1][1]
            fields = {}
            for statement in chain.block:
                if statement.words[0][0] == "ann":
                    continue
                fields.setdefault(statement.head(), []).append(statement)
            for key in ("ScanLength", "ScanIn", "ScanOut", "ScanCells"):
                if len(fields.get(key, [])) != 1:
                    self.fault(chain.line, f"chain {name} needs one {key}")
            unknown = set(fields) - {"ScanLength", "ScanOutLength", "ScanIn", "ScanOut", "ScanInversion",
                                     "ScanMasterClock", "ScanSlaveClock", "ScanCells"}
            if unknown:
                self.fault(chain.line, f"chain {name}: unknown statements {sorted(unknown)}")
            if any(len(fields.get(key, [])) != 1 for key in ("ScanLength", "ScanIn", "ScanOut", "ScanCells")):
                continue
            length = fields["ScanLength"][0].words
            cells = fields["ScanCells"][0].words[1:]
            if len(length) != 2 or not length[1][1].isdigit():
                self.fault(chain.line, f"chain {name}: unreadable ScanLength")
            elif int(length[1][1]) != len(cells):
                self.fault(chain.line, f"chain {name}: ScanLength {length[1][1]} against {len(cells)} ScanCells")
            for cell in cells:
                if cell[0] != "string" and not re.match(r"^[A-Za-z_]\w*$", cell[1]):
                    self.fault(cell[2], f"cell name {cell[1]} needs quotes")
                if cell[1] in self.cells:
                    self.fault(cell[2], f"cell {cell[1]} on chains {self.cells[cell[1]]} and {name}")
                self.cells[cell[1]] = name
            for key, direction in (("ScanIn", "In"), ("ScanOut", "Out"), ("ScanMasterClock", "In")):
                for statement in fields.get(key, []):
                    for word in statement.words[1:]:
                        if self.signals.get(word[1]) != direction:
                            self.fault(statement.line, f"chain {name}: {key} {word[1]} is no {direction} signal")

    def assignments(self, statement, table, name):
        for item in statement.block:
            if item.words[0][0] == "ann":
                continue
            words = item.words
            if len(words) < 3 or words[1][1] != "=":
                self.fault(item.line, f"{name}: an assignment is a signal reference, = and characters")
                continue
            members = self.resolve(words[0], item.line)
            characters = ""
            values = [w[1] for w in words[2:]]
            at = 0
            while at < len(values):
                repeat = re.match(r"^\\r(\d+)$", values[at])
                if repeat and at + 1 < len(values):
                    characters += values[at + 1] * int(repeat.group(1))
                    at += 2
                else:
                    characters += values[at]
                    at += 1
            if len(characters) != len(members):
                self.fault(item.line, f"{name}: {len(characters)} characters for {len(members)} signals")
                continue
            if table is None:
                self.fault(item.line, f"{name}: a vector ahead of any W statement")
                continue
            for member, character in zip(members, characters):
                if character not in "#%" and (member, character) not in self.tables.get(table, {}):
                    self.fault(item.line, f"{name}: {member} has no waveform {character} in {table}")

    def procedure(self, name, block, table=None):
        for statement in block:
            head = statement.head()
            if statement.words[0][0] == "ann":
                continue
            if head == "W":
                if len(statement.words) != 2 or statement.words[1][1] not in self.tables:
                    self.fault(statement.line, f"{name}: unknown waveform table")
                else:
                    table = statement.words[1][1]
            elif head in ("V", "C", "F") and statement.block is not None and len(statement.words) == 1:
                self.assignments(statement, table, name)
            elif head in ("Shift", "Loop") and statement.block is not None:
                table = self.procedure(name, statement.block, table)
            else:
                self.fault(statement.line, f"{name}: unknown statement {head}")
        return table

    def procedures_block(self, block):
        names = set()
        for statement in block:
            if statement.words[0][0] == "ann":
                continue
            if len(statement.words) != 1 or statement.words[0][0] != "string" or statement.block is None:
                self.fault(statement.line, "a procedure is a quoted name and a block")
                continue
            if statement.words[0][1] in names:
                self.fault(statement.line, f"procedure {statement.words[0][1]} twice")
            names.add(statement.words[0][1])
            self.procedure(statement.words[0][1], statement.block)
        return names


def check(path):
    with open(path) as handle:
        statements, _ = parse(list(tokens(handle.read())))
    checker = Checker()
    if not statements or statements[0].head() != "STIL" or [w[1] for w in statements[0].words[1:]] != ["1.0"]:
        raise Fault("the first statement is not STIL 1.0")
    seen = {}
    for statement in statements[1:]:
        head = statement.head()
        if statement.words[0][0] == "ann":
            continue
        if head not in BLOCKS or statement.block is None:
            checker.fault(statement.line, f"unknown top statement {head}")
            continue
        seen[head] = seen.get(head, 0) + 1
    order = ["Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures", "MacroDefs"]
    for head in order:
        if seen.get(head) != 1:
            checker.fault(1, f"{seen.get(head, 0)} {head} blocks")
    procedures = set()
    for statement in statements[1:]:
        head = statement.head()
        block = statement.block or []
        if head == "Signals":
            checker.signals_block(block)
        elif head == "SignalGroups":
            checker.groups_block(block)
        elif head == "Timing":
            checker.timing_block(block)
        elif head == "ScanStructures":
            checker.scan_block(block)
        elif head in ("Procedures", "MacroDefs"):
            procedures |= checker.procedures_block(block)
    for name in ("load_unload", "test_setup"):
        if name not in procedures:
            checker.fault(1, f"no {name}")
    return checker


def main():
    parser = argparse.ArgumentParser(
        description="Checks the structure of a STIL file: blocks, names, waveforms, vectors and chains.",
        epilog="Exits 1 on any fault and on a file that cannot be read.")
    parser.add_argument("stil")
    args = parser.parse_args()
    try:
        checker = check(args.stil)
    except (OSError, Fault) as error:
        print(f"stil check: {args.stil}: {error}")
        return 1
    for fault in checker.faults[:20]:
        print(f"stil check: {fault}")
    if checker.faults:
        print(f"stil check: {args.stil}: {len(checker.faults)} faults")
        return 1
    chains = len({name for name in checker.cells.values()})
    print(f"stil check: {args.stil}: {len(checker.signals)} signals, {len(checker.groups)} groups, "
          f"{len(checker.tables)} waveform tables, {chains} chains of {len(checker.cells)} cells, passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
