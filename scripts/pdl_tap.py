#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# next state for tms 0 and tms 1
NEXT = {
    "TLR": ("RTI", "TLR"),
    "RTI": ("RTI", "SEL_DR"),
    "SEL_DR": ("CAP_DR", "SEL_IR"),
    "CAP_DR": ("SHIFT_DR", "EXIT1_DR"),
    "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
    "EXIT1_DR": ("PAUSE_DR", "UPD_DR"),
    "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
    "EXIT2_DR": ("SHIFT_DR", "UPD_DR"),
    "UPD_DR": ("RTI", "SEL_DR"),
    "SEL_IR": ("CAP_IR", "TLR"),
    "CAP_IR": ("SHIFT_IR", "EXIT1_IR"),
    "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"),
    "EXIT1_IR": ("PAUSE_IR", "UPD_IR"),
    "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"),
    "EXIT2_IR": ("SHIFT_IR", "UPD_IR"),
    "UPD_IR": ("RTI", "SEL_DR"),
}


class Error(Exception):
    pass


class Value:
    def __init__(self, width, bits, unknown=0):
        self.width = width
        self.bits = bits
        self.unknown = unknown


def verilog_number(text):
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fx_]+)", text, re.I)
    if not match:
        if text.isdigit():
            return Value(None, int(text))
        raise Error(f"not a number: {text}")
    width = int(match.group(1))
    base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    return digits_value(width, base, digits, text)


def digits_value(width, base, digits, text):
    if base == 10:
        if not digits.isdigit():
            raise Error(f"not a number: {text}")
        bits, unknown = int(digits), 0
    else:
        step = 1 if base == 2 else 4
        bits = unknown = 0
        for digit in digits:
            bits <<= step
            unknown <<= step
            if digit == "x":
                unknown |= (1 << step) - 1
            else:
                bits |= int(digit, base)
    if width is not None and (bits | unknown) >> width:
        raise Error(f"{text} does not fit in {width} bits")
    return Value(width, bits, unknown)


# ICL

ICL_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\d+'[bBdDhH][0-9a-fA-FxX_]+|\"[^\"]*\"|"
                       r"[A-Za-z_][\w.]*|\d+|[{}\[\]:;=,])", re.S)


def icl_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = ICL_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Error(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        if match.group(1):
            tokens.append(match.group(1))
        position = match.end()
    return tokens


def icl_statements(tokens, position, inside):
    statements = []
    head = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not inside or head:
                raise Error(f"unexpected '}}' after {' '.join(head)}")
            return statements, position + 1
        if token == ";":
            statements.append((head, None))
            head = []
            position += 1
        elif token == "{":
            body, position = icl_statements(tokens, position + 1, True)
            statements.append((head, body))
            head = []
        else:
            head.append(token)
            position += 1
    if inside or head:
        raise Error("ICL ends inside a statement")
    return statements, position


def icl_range(tokens, start):
    if tokens[start:start + 1] != ["["]:
        return None, start
    if tokens[start + 2:start + 3] == ["]"] and tokens[start + 1].isdigit():
        return (int(tokens[start + 1]), int(tokens[start + 1])), start + 3
    if len(tokens) < start + 5 or tokens[start + 2] != ":" or tokens[start + 4] != "]":
        raise Error(f"bad range in {' '.join(tokens)}")
    return (int(tokens[start + 1]), int(tokens[start + 3])), start + 5


class Register:
    def __init__(self, name, width):
        self.name = name
        self.width = width
        self.capture = None
        self.reset = None
        self.default = None
        self.last = None


class Field:
    def __init__(self, name, register, msb, lsb, enum):
        self.name = name
        self.register = register
        self.msb = msb
        self.lsb = lsb
        self.enum = enum


class Icl:
    def __init__(self, path, module):
        with open(path) as handle:
            statements, _ = icl_statements(icl_tokens(handle.read(), path), 0, False)
        body = None
        for head, block in statements:
            if head[:1] == ["Module"] and head[1:2] == [module]:
                body = block
        if body is None:
            raise Error(f"{path}: no module {module}")
        self.module = module
        self.registers = {}
        self.fields = {}
        self.enums = {}
        muxes = []
        for head, block in body:
            kind = head[0]
            if kind == "ScanRegister":
                self.scan_register(head, block or [])
            elif kind == "Enum":
                self.enums[head[1]] = {item[0]: verilog_number(item[2]).bits for item, _ in block}
            elif kind == "ScanMux":
                if head[2] != "SelectedBy":
                    raise Error(f"ScanMux {head[1]} without SelectedBy")
                muxes.append((head[3], block))
        for head, block in body:
            if head[0] == "Alias":
                self.alias(head, block or [])

        # the instruction register is the register that selects data registers
        selected = [(selector, block) for selector, block in muxes if selector in self.registers]
        if len(selected) != 1:
            raise Error(f"{path}: expected one ScanMux selected by a scan register")
        self.ir = self.registers[selected[0][0]]
        if self.ir.capture is None or self.ir.reset is None:
            raise Error(f"{path}: {self.ir.name} needs CaptureSource and ResetValue")
        names = {}
        for enum in self.enums.values():
            names.update({code: symbol for symbol, code in enum.items()})
        self.opcode = {}
        for item, _ in selected[0][1]:
            code = verilog_number(item[0]).bits
            source = item[2]
            if source not in self.registers:
                raise Error(f"{path}: ScanMux source {source} is not a scan register")
            if source not in self.opcode or names.get(code) == source:
                self.opcode[source] = code

    def scan_register(self, head, block):
        span, _ = icl_range(head, 2)
        if span and span[1] != 0:
            raise Error(f"ScanRegister {head[1]} must end at bit 0")
        register = Register(head[1], span[0] + 1 if span else 1)
        for item, _ in block:
            if item[0] == "CaptureSource" and re.match(r"\d+'", item[1]):
                register.capture = verilog_number(item[1])
            elif item[0] == "ResetValue":
                register.reset = verilog_number(item[1]).bits
            elif item[0] == "DefaultLoadValue":
                register.default = verilog_number(item[1]).bits
        self.registers[register.name] = register

    def alias(self, head, block):
        span, position = icl_range(head, 2)
        width = span[0] - span[1] + 1 if span else 1
        if head[position] != "=" or head[position + 1] not in self.registers:
            raise Error(f"Alias {head[1]} must name a scan register")
        register = self.registers[head[position + 1]]
        target, _ = icl_range(head, position + 2)
        msb, lsb = target if target else (register.width - 1, 0)
        if msb - lsb + 1 != width or msb >= register.width:
            raise Error(f"Alias {head[1]} does not match {register.name}")
        enum = None
        for item, _ in block:
            if item[0] == "RefEnum":
                enum = self.enums[item[1]]
        self.fields[head[1]] = Field(head[1], register, msb, lsb, enum)

    def field(self, name):
        if name in self.fields:
            return self.fields[name]
        if name in self.registers:
            register = self.registers[name]
            return Field(name, register, register.width - 1, 0, None)
        raise Error(f"no register or alias {name} in {self.module}")

    def label(self, register, bit):
        best = None
        for field in self.fields.values():
            if field.register is register and field.lsb <= bit <= field.msb:
                if best is None or field.msb - field.lsb < best.msb - best.lsb:
                    best = field
        text = f"{register.name}[{bit}]"
        if best is None:
            return text
        if best.msb == best.lsb:
            return f"{text}:{best.name}"
        return f"{text}:{best.name}[{bit - best.lsb}]"


# PDL

class Word:
    def __init__(self, text, braced, line):
        self.text = text
        self.braced = braced
        self.line = line


def tcl_commands(text, line=1):
    commands = []
    position = 0
    while position < len(text):
        char = text[position]
        if char in " \t;\r":
            position += 1
            continue
        if char == "\n":
            line += 1
            position += 1
            continue
        if char == "#":
            while position < len(text) and text[position] != "\n":
                position += 1
            continue
        words = []
        start = line
        while position < len(text) and text[position] not in "\n;":
            char = text[position]
            if char in " \t\r":
                position += 1
            elif char == "\\" and text[position + 1:position + 2] == "\n":
                position += 2
                line += 1
            elif char == "{":
                depth = 1
                end = position + 1
                while end < len(text) and depth:
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    end += 1
                if depth:
                    raise Error(f"line {line}: brace not closed")
                words.append(Word(text[position + 1:end - 1], True, line))
                line += text.count("\n", position, end)
                position = end
            elif char == '"':
                end = text.find('"', position + 1)
                if end < 0:
                    raise Error(f"line {line}: quote not closed")
                words.append(Word(text[position + 1:end], True, line))
                line += text.count("\n", position, end)
                position = end + 1
            else:
                end = position
                depth = 0
                while end < len(text) and (depth or text[end] not in " \t\r\n;"):
                    depth += {"[": 1, "]": -1}.get(text[end], 0)
                    end += 1
                words.append(Word(text[position:end], False, line))
                position = end
        commands.append((start, words))
    return commands


MATCH_BREAK = re.compile(r"\s*\[\s*iGetMiscompares\s+(\S+)\s*\]\s*==\s*0\s*")


class Retarget:
    def __init__(self, icl, pdl_path):
        self.icl = icl
        self.procs = {}
        self.lines = []
        self.state = None
        self.ones = 0
        self.ir = None
        self.writes = {}
        self.reads = {}
        self.in_loop = False
        with open(pdl_path) as handle:
            commands = tcl_commands(handle.read())
        for line, words in commands:
            name = words[0].text
            if name == "iPDLLevel":
                if len(words) < 2 or words[1].text not in ("0", "1"):
                    raise Error(f"{pdl_path}:{line}: PDL level 0 or 1 expected")
            elif name == "iProcsForModule":
                if len(words) != 2 or words[1].text != icl.module:
                    raise Error(f"{pdl_path}:{line}: procedures are not for {icl.module}")
            elif name == "iProc":
                if len(words) != 4:
                    raise Error(f"{pdl_path}:{line}: iProc NAME ARGS BODY expected")
                self.procs[words[1].text] = (words[2].text.split(), words[3])
            else:
                raise Error(f"{pdl_path}:{line}: {name} outside a procedure")

    # one tck cycle
    def clock(self, tms, tdi=0, expect=None, label=""):
        state = self.state or "-"
        if expect is None:
            expect = "0" if self.state else "x"
        self.lines.append(f"{tms} {tdi} {expect} {state}" + (f" {label}" if label else ""))
        if self.state:
            self.state = NEXT[self.state][tms]
        else:
            self.ones = self.ones + 1 if tms else 0
            if self.ones == 5:
                self.state = "TLR"

    def need_idle(self, what):
        if self.state != "RTI":
            raise Error(f"{what} from {self.state or 'an unknown state'}, Run-Test/Idle expected")

    def scan(self, kind, register, value, expect, labels):
        self.need_idle(f"{kind.upper()} scan of {register.name}")
        bits = "".join(str(value >> i & 1) for i in reversed(range(register.width)))
        self.lines.append(f"scan {kind} {register.width} {bits} {register.name}")
        self.clock(1)
        if kind == "ir":
            self.clock(1)
        self.clock(0)
        self.clock(0)
        for bit in range(register.width):
            self.clock(int(bit == register.width - 1), value >> bit & 1, expect[bit], labels[bit])
        self.clock(1)
        self.clock(0)

    def select(self, register):
        if register is self.icl.ir:
            raise Error("the instruction register is not written or read directly; "
                        "scans of data registers select it")
        if register.name not in self.icl.opcode:
            raise Error(f"no instruction selects {register.name}")
        code = self.icl.opcode[register.name]
        if self.ir != code:
            ir = self.icl.ir
            capture = ir.capture
            expect = ["x" if capture.unknown >> i & 1 else str(capture.bits >> i & 1)
                      for i in range(ir.width)]
            self.scan("ir", ir, code, expect, [f"{ir.name}[{i}]" for i in range(ir.width)])
            self.ir = code

    def value(self, text, field, line):
        if field.enum and text in field.enum:
            return Value(None, field.enum[text])
        match = re.fullmatch(r"0([bx])([0-9a-fx_]+)", text, re.I)
        if match:
            base = 2 if match.group(1).lower() == "b" else 16
            number = digits_value(None, base, match.group(2).replace("_", "").lower(), text)
        elif text.isdigit():
            number = Value(None, int(text))
        else:
            raise Error(f"line {line}: {text} is no value of {field.name}")
        width = field.msb - field.lsb + 1
        if (number.bits | number.unknown) >> width:
            raise Error(f"line {line}: {text} does not fit {field.name} ({width} bits)")
        return number

    def apply(self, line):
        registers = {field.register.name for field, _ in self.writes.values()}
        registers |= {field.register.name for field, _ in self.reads.values()}
        if len(registers) != 1:
            raise Error(f"line {line}: iApply must scan exactly one register, not "
                        f"{sorted(registers) or 'none'}")
        register = self.icl.registers[registers.pop()]
        self.select(register)
        if register.default is not None:
            value = register.default
        elif register.last is not None:
            value = register.last
        else:
            value = register.reset or 0
        expect = ["x"] * register.width
        for field, number in self.writes.values():
            mask = (1 << (field.msb - field.lsb + 1)) - 1
            if number.unknown:
                raise Error(f"line {line}: iWrite of {field.name} with unknown bits")
            value = value & ~(mask << field.lsb) | number.bits << field.lsb
        for field, number in self.reads.values():
            for bit in range(field.lsb, field.msb + 1):
                offset = bit - field.lsb
                if not number.unknown >> offset & 1:
                    expect[bit] = str(number.bits >> offset & 1)
        labels = [self.icl.label(register, bit) for bit in range(register.width)]
        self.scan("dr", register, value, expect, labels)
        register.last = value
        self.writes = {}
        self.reads = {}

    def substitute(self, word, frame, line):
        if word.braced:
            return word.text

        def lookup(match):
            if match.group(1) not in frame:
                raise Error(f"line {line}: no variable {match.group(1)}")
            return frame[match.group(1)]
        return re.sub(r"\$(\w+)", lookup, word.text)

    def call(self, name, arguments, line):
        if name not in self.procs:
            raise Error(f"line {line}: no procedure {name}")
        parameters, body = self.procs[name]
        if len(parameters) != len(arguments):
            raise Error(f"line {line}: {name} takes {len(parameters)} arguments")
        self.run(body, dict(zip(parameters, arguments)))

    def run(self, body, frame):
        self.run_commands(tcl_commands(body.text, body.line), frame)

    def run_commands(self, commands, frame):
        for line, words in commands:
            name = words[0].text
            values = [self.substitute(word, frame, line) for word in words[1:]]
            if name == "iReset":
                if values != ["-sync"]:
                    raise Error(f"line {line}: only iReset -sync (by tms) is taken")
                for _ in range(5):
                    self.clock(1)
                self.clock(0)
                self.ir = self.icl.ir.reset
                for register in self.icl.registers.values():
                    register.last = register.reset
            elif name in ("iWrite", "iRead"):
                if len(values) != 2:
                    raise Error(f"line {line}: {name} REGISTER VALUE expected")
                field = self.icl.field(values[0])
                target = self.writes if name == "iWrite" else self.reads
                target[field.name] = (field, self.value(values[1], field, line))
            elif name == "iApply":
                if values:
                    raise Error(f"line {line}: iApply takes no options here")
                self.apply(line)
            elif name == "iRunLoop":
                if len(values) != 2 or values[1] != "-tck" or not values[0].isdigit():
                    raise Error(f"line {line}: iRunLoop COUNT -tck expected")
                self.need_idle("iRunLoop")
                for _ in range(int(values[0])):
                    self.clock(0)
            elif name == "iCall":
                if not values:
                    raise Error(f"line {line}: iCall NAME expected")
                self.call(values[0], values[1:], line)
            elif name == "iNote":
                if len(values) != 2 or values[0] not in ("-comment", "-status"):
                    raise Error(f"line {line}: iNote -comment TEXT or -status TEXT expected")
                self.lines.append(f"note {values[1]}")
            elif name == "for":
                self.match_loop(words, values, frame, line)
            else:
                raise Error(f"line {line}: {name} is not taken by this retargeter")

    # a for loop that polls until a register reads as expected becomes a match loop
    def match_loop(self, words, values, frame, line):
        if self.in_loop or len(words) != 5:
            raise Error(f"line {line}: for START TEST NEXT BODY, not nested, expected")
        start = re.fullmatch(r"\s*set\s+(\w+)\s+(\d+)\s*", values[0])
        test = re.fullmatch(r"\s*\$(\w+)\s*<\s*(\S+)\s*", values[1])
        step = re.fullmatch(r"\s*incr\s+(\w+)\s*", values[2])
        if not (start and test and step) or not start.group(1) == test.group(1) == step.group(1):
            raise Error(f"line {line}: for {{set V N}} {{$V < M}} {{incr V}} expected")
        limit = self.substitute(Word(test.group(2), False, line), frame, line)
        if not limit.isdigit():
            raise Error(f"line {line}: loop bound {limit} is no number")
        passes = int(limit) - int(start.group(2))
        body = tcl_commands(words[4].text, words[4].line)
        last_line, last = body[-1] if body else (line, [])
        match = MATCH_BREAK.fullmatch(last[1].text) if len(last) == 3 and last[0].text == "if" \
            else None
        if not match or last[2].text.strip() != "break":
            raise Error(f"line {last_line}: a poll loop must end with "
                        f"if {{[iGetMiscompares REGISTER] == 0}} {{break}}")
        polled = self.icl.field(match.group(1))
        for body_line, body_words in body[:-1]:
            if body_words[0].text == "iRead" and len(body_words) > 1 \
                    and self.icl.field(body_words[1].text).name != polled.name:
                raise Error(f"line {body_line}: a poll loop reads only {polled.name}")
        if passes < 1:
            raise Error(f"line {line}: loop of {passes} passes")

        # the instruction is selected ahead of the loop, so that every pass is the same
        self.need_idle("a poll loop")
        self.select(polled.register)
        self.lines.append(f"loop {passes}")
        self.in_loop = True
        self.run_commands(body[:-1], dict(frame, **{start.group(1): start.group(2)}))
        self.in_loop = False
        self.need_idle("the end of a poll loop")
        self.lines.append("end")


def generate(icl_path, pdl_path, proc):
    icl = Icl(icl_path, "trk_top")
    retarget = Retarget(icl, pdl_path)
    try:
        retarget.call(proc, [], 0)
    except Error as error:
        raise Error(f"{pdl_path}: {error}") from None
    relative = [os.path.relpath(os.path.abspath(path), ROOT) for path in (icl_path, pdl_path)]
    header = [
        f"# Generated by scripts/pdl_tap.py from {relative[0]} and {relative[1]}, procedure {proc}.",
        "# Do not edit: change the PDL or the ICL and run the script again.",
        "# One tck cycle a line: tms, tdi, tdo (0, 1, or x for not compared), the TAP state in",
        "# that cycle and the bit shifted. A loop repeats until a pass has no miscompare.",
        f"proc {proc}",
    ]
    return "\n".join(header + retarget.lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Retarget a PDL procedure of trk_top to TAP vectors, one tck cycle a line.")
    parser.add_argument("--icl", default=os.path.join(ROOT, "dft/trk_top.icl"))
    parser.add_argument("--pdl", default=os.path.join(ROOT, "dft/trk_top_mbist.pdl"))
    parser.add_argument("--proc", default="mbist_test")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests/cases/mbist_pdl.vec"))
    parser.add_argument("--check", action="store_true",
                        help="compare with --out and fail where it differs")
    args = parser.parse_args()
    try:
        text = generate(args.icl, args.pdl, args.proc)
    except (Error, OSError, KeyError, IndexError, ValueError) as error:
        print(f"pdl_tap: {error}", file=sys.stderr)
        return 2
    if args.check:
        try:
            with open(args.out) as handle:
                same = handle.read() == text
        except OSError as error:
            print(f"pdl_tap: {error}", file=sys.stderr)
            return 2
        print(f"pdl_tap: {args.out} {'is up to date' if same else 'differs from its PDL'}")
        return 0 if same else 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pdl_tap: {args.out} written, {text.count(chr(10))} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
