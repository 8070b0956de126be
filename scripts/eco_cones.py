#!/usr/bin/env python3
"""The logic of a functional ECO, from two synthesized netlists.

Registers, macros and clock gates are the ends of the logic. The plan copies
the new netlist's logic in front of the listed registers and of every new
register into the routed database. A net of that logic is taken from the
database instead where one of its nets gives the same bits under random
values of the ends, and has room for another load; buffers are passed
through. New
registers are written as the scan twins of their flops, with the registers of
their clock and reset from which the layout takes a neighbour.

A spliced register keeps its cone, and every load of its output moves to the
new logic that the new netlist puts behind it. With spare kinds given, each
copied gate is written as those kinds alone, composed where its own kind is
not among them. With the end check, every end of the layout that the plan
leaves alone must compute the new netlist's bits once the plan is applied.
"""
import argparse
import collections
import functools
import hashlib
import re
import sys

LEAF = re.compile(r"^(sg13g2_s?df|sg13g2_dl(?!ygate)|sg13g2_s?lgcp|RM_IHPSG13_|trk_part$)")
REGISTER = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_buf_")
DELAY = re.compile(r"^sg13g2_dlygate")
INVERTER = re.compile(r"^sg13g2_inv_")
TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
         "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
# pins that the layout connects for a new register
LAYOUT_PINS = {"CLK", "RESET_B", "SCD", "SCE"}


WIDTH = 4096
MASK = (1 << WIDTH) - 1
# matches whose ends are this many or fewer are checked exhaustively, and
# up to WIDE_ENDS on WIDE_WIDTH values that are mostly sparse or dense
EXACT_ENDS = 20
WIDE_ENDS = 400
WIDE_WIDTH = 65536
WIDE_MASK = (1 << WIDE_WIDTH) - 1
WIDE_DENSITIES = (8, 16, 32, 48, 64, 128, 192, 208, 224, 240, 248)


@functools.lru_cache(maxsize=None)
def sparse_value(name):
    """WIDE_WIDTH bits of an end, each set with a density of its position."""
    draws = random_bytes(f"wide {name}", WIDE_WIDTH)
    value = 0
    for position in range(WIDE_WIDTH):
        if draws[position] < WIDE_DENSITIES[position % len(WIDE_DENSITIES)]:
            value |= 1 << position
    return value


class Unreadable(Exception):
    pass


def read_functions(path):
    """Each cell's output functions from a Liberty file, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                # a constant one sets every bit
                text = str(MASK) if text.strip() == "1" else text
                if re.search(r"[^\w\s~&|^()]", text):
                    raise Unreadable(f"{path}: function of {cell}/{pin} not read: {found.group(1)}")
                functions.setdefault(cell, {})[pin] = text
    return functions


def random_bytes(seed, count):
    block = hashlib.sha256(seed.encode()).digest()
    out = bytearray()
    while len(out) < count:
        block = hashlib.sha256(block).digest()
        out += block
    return bytes(out[:count])


# Each bit position has a density of its own, so that conditions on many
# ends at once, such as an address decode, come true in some positions.
DENSITIES = random_bytes("densities", WIDTH)


def leaf_value(name):
    """Random bits of an end of the logic, the same in every netlist."""
    draws = random_bytes(name, WIDTH)
    value = 0
    for position in range(WIDTH):
        if draws[position] < DENSITIES[position]:
            value |= 1 << position
    return value


def parse_function(text):
    """A Liberty function, read by read_functions, as a tree of tuples."""
    tokens = re.findall(r"\w+|[~&|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [exclusive()]
        while peek() == "|":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def product():
        terms = [factor()]
        while peek() == "&":
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def factor():
        token = take()
        if token == "~":
            return ("not", factor())
        if token == "(":
            inner = expression()
            if take() != ")":
                raise Unreadable(f"function not read: {text}")
            return inner
        if token is None or not re.match(r"\w+$", token):
            raise Unreadable(f"function not read: {text}")
        return ("pin", token)

    tree = expression()
    if peek() is not None:
        raise Unreadable(f"function not read: {text}")
    return tree


def binary(tree):
    """n-input and, or and xor folded into two-input ones."""
    if tree[0] == "pin":
        return tree
    if tree[0] == "not":
        return ("not", binary(tree[1]))
    operands = [binary(operand) for operand in tree[1:]]
    # pairwise, so that a wide gate becomes a balanced tree
    while len(operands) > 2:
        paired = [(tree[0], operands[index], operands[index + 1]) for index in range(0, len(operands) - 1, 2)]
        operands = paired + operands[len(operands) - len(operands) % 2:]
    return (tree[0], *operands)


class Netlist:
    """Connections as written by the flow's connection dump."""

    def __init__(self, path):
        self.masters = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.ports = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[0] not in ("pin", "port"):
                    raise Unreadable(f"{path}:{number}: unparsed line")
                kind, name, master, pin, direction, net = fields
                # supplies
                if direction == "INOUT":
                    continue
                if kind == "port":
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    continue
                self.masters[name] = master
                if direction == "OUTPUT":
                    self.outputs.setdefault(name, {})[pin] = net
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.inputs.setdefault(name, {})[pin] = net
                else:
                    raise Unreadable(f"{path}:{number}: pin direction {direction}")
        self.values = {}
        # registers held by spare flops that an earlier change took
        self.aliases = {}

    def is_leaf(self, name):
        return bool(LEAF.match(self.masters[name]))

    def value(self, net, functions):
        """The net's bits under the random values of the ends, for matching functions."""
        done = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                done[current] = leaf_value(f"undriven {current}")
            elif driver[0] == "port":
                done[current] = leaf_value(f"port {driver[1]}")
            elif self.is_leaf(driver[0]):
                held = self.aliases.get(driver[0], driver[0])
                done[current] = leaf_value(f"leaf {register_name(held)} {driver[1]}")
            else:
                name, pin = driver
                inputs = self.inputs.get(name, {})
                pending = [n for n in inputs.values() if n not in done]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.masters[name]
                if master not in functions or pin not in functions[master]:
                    raise Unreadable(f"no function of {master}/{pin}")
                scope = {p: done[n] for p, n in inputs.items()}
                try:
                    done[current] = eval(functions[master][pin], {"__builtins__": {}}, scope) & MASK
                except NameError as error:
                    raise Unreadable(f"{name} ({master}): {error}")
            stack.pop()
        return done[net]

    def leaf_key(self, net):
        """The name of the end that drives a net, or None for a gate's net."""
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if self.is_leaf(driver[0]):
            held = self.aliases.get(driver[0], driver[0])
            return f"leaf {register_name(held)} {driver[1]}"
        return None

    def support(self, net, limit):
        """The ends that a net's logic reads, or None past the limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                found.add(key)
                if len(found) > limit:
                    return None
                continue
            stack.extend(self.inputs.get(self.driver[current][0], {}).values())
        return found

    def exact(self, net, columns, mask, functions):
        """The net's truth table over the ends of columns."""
        done = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                done[current] = columns.get(key, 0)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.inputs.get(name, {})
            pending = [n for n in inputs.values() if n not in done]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: done[n] for p, n in inputs.items()}
            done[current] = eval(functions[self.masters[name]][pin], {"__builtins__": {}}, scope) & mask
            stack.pop()
        return done[net]

    def ends(self):
        """Every pin where logic ends: leaf inputs and output ports."""
        for name, pins in self.inputs.items():
            if self.is_leaf(name):
                for pin, net in pins.items():
                    yield (name, pin), net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                yield ("port", name), net


def register_name(instance):
    """The RTL name of a register instance, without escapes and cell suffix."""
    return instance.replace("\\", "").split("$")[0]


def plan(old, new, layout, listed, functions, max_fanout, splices=(), spare_kinds=(), check_ends=False):
    old_ends = dict(old.ends())
    new_ends = dict(new.ends())
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        raise Unreadable(f"ends of the old netlist that the new one lacks: {removed[:5]}")
    added_registers = sorted({name for name, pin in new_ends if name != "port" and name not in old.masters})
    for name in added_registers:
        if not REGISTER.match(new.masters[name]) or new.masters[name] not in TWINS:
            raise Unreadable(f"new cell {name} ({new.masters[name]}) is not a flop with a scan twin")

    # The listed registers take the new netlist's logic. Synthesis does not
    # keep the structure of unchanged logic from one run to the next, so the
    # changed registers are named rather than found by comparing the netlists.
    changed = []
    registers = {register_name(name): name for name in new.masters if REGISTER.match(new.masters[name])}
    for pattern in listed:
        # * is the only wildcard, since register names hold brackets
        wanted = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for rtl, name in registers.items() if wanted.match(rtl))
        if not matches:
            raise Unreadable(f"the listed register {pattern} matches no register of the new netlist")
        for name in matches:
            if name not in added_registers:
                changed.append(((name, "D"), new.inputs[name]["D"]))
    for name in added_registers:
        for pin, net in sorted(new.inputs[name].items()):
            if pin not in LAYOUT_PINS:
                changed.append(((name, pin), net))

    # A net of the layout serves wherever the new logic computes the same bits
    # from the same ends: the net of a register, port or macro output itself
    # first, then the old netlist's gates under their names, then repair
    # buffers, and delay cells last. Equivalence checking of the result
    # proves each such match.
    carriers = collections.defaultdict(list)
    for net, driver in layout.driver.items():
        bits = layout.value(net, functions)
        if bits in (0, MASK):
            continue
        if driver[0] == "port" or layout.is_leaf(driver[0]):
            rank = 0
        elif old.driver.get(net) == driver:
            rank = 1
        elif DELAY.match(layout.masters[driver[0]]):
            rank = 3
        else:
            rank = 2
        carriers[bits].append((rank, net))
    for nets in carriers.values():
        nets.sort()

    # Every net keeps to the cells' fanout limit: a reused net or a copy
    # that is full is not used again, and the gate is copied once more.
    loads = collections.Counter()
    for name, pins in layout.inputs.items():
        for net in pins.values():
            loads[net] += 1
    layout_readers = collections.defaultdict(list)
    for reader, pins in layout.inputs.items():
        for reader_pin, net in pins.items():
            layout_readers[net].append((reader, reader_pin))

    lines = []
    owner = None
    copies = {}
    new_nets = set()
    gates = 0

    def new_net(name):
        if name in layout.driver or name in new_nets or any(name == n for _, n in layout.ports.values()):
            name = f"eco_{name}"
        new_nets.add(name)
        lines.append(("net", name))
        return name

    def room(net):
        return loads[net] < max_fanout

    # spare kinds by function: the kind itself, another size of it, or a
    # composition of nand2, nor2, inv, xor2, xnor2, a21oi and o21ai
    spare_by_base = {}
    for kind in spare_kinds:
        spare_by_base.setdefault(re.sub(r"_\d+$", "", kind), kind)
    compositions = collections.Counter()
    inverted = {}
    wide_checked = []
    splits = []
    merged = []
    refuted = []
    unchecked = []

    def spare_pins(kind):
        outputs = sorted(functions[kind])
        return outputs[0]

    # the kind and inputs of each cell of the plan, by its output net
    made = {}

    def emit(kind, inputs):
        """One spare-kind cell on the given input nets; returns its output net."""
        nonlocal gates
        cell = f"eco_cell_{gates}"
        gates += 1
        lines.append(("cell", cell, kind, owner))
        for pin, net in inputs:
            lines.append(("connect", cell, pin, net))
        output = new_net(f"eco_net_{len(new_nets)}")
        lines.append(("connect", cell, spare_pins(kind), output))
        made[output] = (kind, list(inputs))
        return output

    def build(tree, pins, negated=False):
        """The tree, or its complement, in NAND2, NOR2, INV, XOR2, XNOR2,
        A21OI and O21AI, alternating NAND and NOR so that inverters stand at
        the inputs alone."""
        base = {"nand2": "sg13g2_nand2", "nor2": "sg13g2_nor2", "inv": "sg13g2_inv", "xor2": "sg13g2_xor2",
                "xnor2": "sg13g2_xnor2", "a21oi": "sg13g2_a21oi", "o21ai": "sg13g2_o21ai"}

        def kind(name):
            if base[name] not in spare_by_base:
                raise Unreadable(f"no spare kind for {name} in the composition")
            return spare_by_base[base[name]]

        operator = tree[0]
        if operator == "pin":
            net = pins[tree[1]]
            if not negated:
                return net
            # an input's inverter serves up to four gates of the plan
            shared = inverted.get(net)
            if shared and shared[1] < 4:
                inverted[net] = (shared[0], shared[1] + 1)
                return shared[0]
            output = emit(kind("inv"), [("A", net)])
            inverted[net] = (output, 1)
            return output
        if operator == "not":
            return build(tree[1], pins, not negated)
        left, right = tree[1], tree[2]
        if operator == "xor":
            return emit(kind("xnor2" if negated else "xor2"), [("A", build(left, pins)), ("B", build(right, pins))])
        # the complement of (a & b) | c and of (a | b) & c in one cell
        if negated and operator == "or" and (left[0] == "and" or right[0] == "and"):
            product, other = (left, right) if left[0] == "and" else (right, left)
            return emit(kind("a21oi"), [("A1", build(product[1], pins)), ("A2", build(product[2], pins)),
                                        ("B1", build(other, pins))])
        if negated and operator == "and" and (left[0] == "or" or right[0] == "or"):
            total, other = (left, right) if left[0] == "or" else (right, left)
            return emit(kind("o21ai"), [("A1", build(total[1], pins)), ("A2", build(total[2], pins)),
                                        ("B1", build(other, pins))])
        # not (a & b) = nand (a, b); a & b = nor (not a, not b); and the duals
        if operator == "and":
            if negated:
                return emit(kind("nand2"), [("A", build(left, pins)), ("B", build(right, pins))])
            return emit(kind("nor2"), [("A", build(left, pins, True)), ("B", build(right, pins, True))])
        if negated:
            return emit(kind("nor2"), [("A", build(left, pins)), ("B", build(right, pins))])
        return emit(kind("nand2"), [("A", build(left, pins, True)), ("B", build(right, pins, True))])

    # A match under random values is checked over every value of its ends
    # where they are few: a decode matched a read multiplexer's net under all
    # 4,096 random values, and differed at one address.
    def same_function(net, candidate):
        ends_new = new.support(net, WIDE_ENDS)
        ends_layout = layout.support(candidate, WIDE_ENDS)
        if ends_new is None or ends_layout is None:
            unchecked.append(candidate)
            return True
        ends = sorted(ends_new | ends_layout)
        if len(ends) > EXACT_ENDS:
            # Where the ends are many, the match is tried again on 65,536
            # values drawn mostly sparse or dense, where a decode comes true:
            # the 4,096 of the search took a register's changed next state
            # for its old one, which differ at one address.
            columns = {end: sparse_value(end) for end in ends}
            same = (new.exact(net, columns, WIDE_MASK, functions) ==
                    layout.exact(candidate, columns, WIDE_MASK, functions))
            (wide_checked if same else refuted).append(candidate)
            return same
        size = 1 << len(ends)
        mask = (1 << size) - 1
        columns = {}
        for index, end in enumerate(ends):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            column = 0
            for start in range(0, size, 2 * block):
                column |= pattern << start
            columns[end] = column & mask
        same = new.exact(net, columns, mask, functions) == layout.exact(candidate, columns, mask, functions)
        if not same:
            refuted.append(candidate)
        return same

    def split(candidates, net):
        """With spares, a full net of the layout hands one load to a spare
        buffer, whose output then has room; else the plan fails."""
        buffers = [kind for kind in spare_kinds if BUFFER.match(kind)]
        if not candidates or not buffers:
            raise Unreadable(f"no net of the layout carries {net} with room for one more load")
        full = candidates[0][1]
        movable = [(reader, pin) for reader, pin in layout_readers.get(full, ())
                   if pin not in ("CLK", "RESET_B", "GATE")]
        if not movable:
            raise Unreadable(f"net {full} has no load that a buffer can take")
        reader, pin = movable[-1]
        output = emit(buffers[0], [("A", full)])
        lines.append(("rewire", reader, pin, output))
        layout_readers[full].remove((reader, pin))
        splits.append(full)
        return output

    def copy_layout_gate(gate, inputs):
        """A copy of a layout gate on the given nets, in spare kinds."""
        nonlocal gates
        master = layout.masters[gate]
        output_pin = next(iter(layout.outputs[gate]))
        base_kind = re.sub(r"_\d+$", "", master)
        if not spare_kinds or master in spare_kinds or base_kind in spare_by_base:
            kind = master if not spare_kinds or master in spare_kinds else spare_by_base[base_kind]
            return emit(kind, sorted(inputs.items()))
        before = gates
        result = build(binary(parse_function(functions[master][output_pin])), inputs)
        compositions[(master, gates - before)] += 1
        return result

    def copy_gate(name, master, pin):
        """The new netlist's gate, in its own kind or in spare kinds."""
        nonlocal gates
        copy = {}
        copies.setdefault(name, []).append(copy)
        inputs = sorted(new.inputs.get(name, {}).items())
        if not spare_kinds or master in spare_kinds or re.sub(r"_\d+$", "", master) in spare_by_base:
            kind = master if not spare_kinds or master in spare_kinds else spare_by_base[re.sub(r"_\d+$", "", master)]
            cell = f"eco_cell_{gates}"
            gates += 1
            lines.append(("cell", cell, kind, owner))
            connected = []
            for input_pin, input_net in inputs:
                connected.append((input_pin, source(input_net)))
                lines.append(("connect", cell, input_pin, connected[-1][1]))
            for output_pin in sorted(new.outputs[name]):
                copy[output_pin] = new_net(f"eco_net_{len(new_nets)}")
                lines.append(("connect", cell, output_pin, copy[output_pin]))
                made[copy[output_pin]] = (kind, connected)
            return copy
        if len(new.outputs[name]) != 1:
            raise Unreadable(f"{name} ({master}) has more than one output and no spare kind")
        output_pin = next(iter(new.outputs[name]))
        pins = {input_pin: source(input_net) for input_pin, input_net in inputs}
        before = gates
        copy[output_pin] = build(binary(parse_function(functions[master][output_pin])), pins)
        compositions[(master, gates - before)] += 1
        return copy

    def source(net):
        """A net that carries the new netlist's net and takes one more load."""
        nonlocal gates
        driver = new.driver.get(net)
        if driver is None:
            raise Unreadable(f"net {net} of the new netlist has no driver")
        name, pin = driver
        result = None
        if name in added_registers:
            result = register_q[name]
        elif name != "port" and BUFFER.match(new.masters[name]):
            return source(new.inputs[name]["A"])
        else:
            for rank, candidate in carriers.get(new.value(net, functions), []):
                if room(candidate) and same_function(net, candidate):
                    result = candidate
                    break
            if result is None and (name == "port" or new.is_leaf(name)):
                result = split(carriers.get(new.value(net, functions), []), net)
        if result is None:
            for copy in copies.get(name, []):
                if pin in copy and room(copy[pin]):
                    result = copy[pin]
                    break
            if result is None:
                result = copy_gate(name, new.masters[name], pin)[pin]
        if not room(result):
            raise Unreadable(f"net {result} is at the fanout limit of {max_fanout} and cannot take {net}")
        loads[result] += 1
        return result

    # new registers first, so that logic may read them
    register_q = {}
    for name in added_registers:
        q = new.outputs[name]["Q"]
        register_q[name] = new_net(q)
        lines.append(("cell", name, TWINS[new.masters[name]], name))
        lines.append(("connect", name, "Q", register_q[name]))
    for name in added_registers:
        pins = new.inputs[name]
        siblings = sorted(other for other, other_pins in new.inputs.items()
                          if other not in added_registers and REGISTER.match(new.masters[other])
                          and other_pins.get("CLK") == pins["CLK"] and other_pins.get("RESET_B") == pins.get("RESET_B")
                          and other in layout.masters)
        if not siblings:
            raise Unreadable(f"no register of the layout shares the clock and reset of {name}")
        lines.append(("flop", name, *siblings))

    for (name, pin), net in changed:
        owner = name
        if name == "port":
            raise Unreadable(f"output port {pin} changed, which the ECO does not rebuild")
        lines.append(("connect" if name in added_registers else "rewire", name, pin, source(net)))

    # Splices: every load of the register's output in the layout moves to the
    # net of the new netlist's gate that reads the register and a new one.
    def behind_buffers(net):
        driver = new.driver.get(net)
        while driver and driver[0] != "port" and re.match(r"^sg13g2_(buf|inv)_", new.masters[driver[0]]):
            driver = new.driver.get(new.inputs[driver[0]]["A"])
        return driver

    overrides = {}
    moved_pins = {}
    own_rewired = {}
    splice_of = {}
    spliced = []
    for pattern in splices:
        wanted = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for rtl, name in registers.items() if wanted.match(rtl))
        if not matches:
            raise Unreadable(f"the spliced register {pattern} matches no register of the new netlist")
        for name in matches:
            owner = name
            if name not in layout.outputs:
                raise Unreadable(f"the spliced register {name} is not in the layout")
            held = layout.outputs[name]["Q"]

            # The register's own next state reads its output as it is: the
            # pins of its own cone on the output or on its buffered copies
            # are joined to the output itself, which keeps no other load.
            copies_of_held = {held}
            grown = True
            while grown:
                grown = False
                for net in list(copies_of_held):
                    for reader, reader_pin in layout_readers.get(net, ()):
                        if BUFFER.match(layout.masters[reader]) or DELAY.match(layout.masters[reader]):
                            for output in layout.outputs.get(reader, {}).values():
                                if output not in copies_of_held:
                                    copies_of_held.add(output)
                                    grown = True
            own_pins = set()
            own_gates = set()
            pending = [layout.inputs[name]["D"]]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = layout.driver.get(net)
                if driver is None or driver[0] == "port" or layout.is_leaf(driver[0]):
                    continue
                own_gates.add(driver[0])
                for input_pin, input_net in layout.inputs.get(driver[0], {}).items():
                    if input_net in copies_of_held:
                        own_pins.add((driver[0], input_pin))
                    else:
                        pending.append(input_net)

            # The chains read the output as it is too.
            def chain_only(load, load_pin):
                if load_pin == "SCD":
                    return True
                master = layout.masters[load]
                if not (BUFFER.match(master) or DELAY.match(master)):
                    return False
                readers_of = [reader for output in layout.outputs.get(load, {}).values()
                              for reader in layout_readers.get(output, ())]
                return bool(readers_of) and all(chain_only(*reader) for reader in readers_of)

            readers = []
            pending = [new.outputs[name]["Q"]]
            while pending:
                net = pending.pop()
                for reader, pins in new.inputs.items():
                    for reader_pin, reader_net in pins.items():
                        if reader_net != net:
                            continue
                        if BUFFER.match(new.masters[reader]):
                            pending.append(new.outputs[reader]["X"])
                            continue
                        others = [behind_buffers(other) for other_pin, other in pins.items() if other_pin != reader_pin]
                        if any(driver and driver[0] in added_registers for driver in others):
                            readers.append(reader)
            readers = sorted(set(readers))
            if len(readers) != 1:
                raise Unreadable(f"the new netlist reads {name} with a new register in {len(readers)} gates, not one")
            reader = readers[0]
            target = next(iter(new.outputs[reader].values()))
            moved = [(load, load_pin) for load, load_pin in layout_readers.get(held, ())
                     if (load, load_pin) not in own_pins and not chain_only(load, load_pin)]
            loads[held] -= len(moved)
            replacement = source(target)
            for load, load_pin in moved:
                lines.append(("rewire", load, load_pin, replacement))

            # A gate of the register's own cone that other logic reads too is
            # copied onto the new net for that logic.
            for gate in sorted({gate for gate, _ in own_pins}):
                outputs = layout.outputs.get(gate, {})
                if len(outputs) != 1:
                    raise Unreadable(f"{gate} of the splice of {name} has {len(outputs)} outputs")
                output = next(iter(outputs.values()))
                outside = [(reader, reader_pin) for reader, reader_pin in layout_readers.get(output, ())
                           if reader not in own_gates and not (reader == name and reader_pin == "D")
                           and not chain_only(reader, reader_pin)]
                if not outside:
                    continue
                inputs = {pin: (replacement if net in copies_of_held else net)
                          for pin, net in layout.inputs[gate].items()}
                # An inverter of the output behind an exclusive-or of the
                # plan is one exclusive-nor of the same inputs: in series,
                # the two spares added a stage and a second wire to the
                # sample path (0.25 ns short at the 32-channel top).
                behind = made.get(replacement)
                if (INVERTER.match(layout.masters[gate]) and list(inputs.values()) == [replacement]
                        and behind and re.sub(r"_\d+$", "", behind[0]) == "sg13g2_xor2"
                        and (not spare_kinds or "sg13g2_xnor2" in spare_by_base)):
                    xor_inputs = behind[1]
                    inputs = None
                    for _, net in xor_inputs:
                        if not room(net):
                            raise Unreadable(f"net {net} is full for the exclusive-nor in place of {gate}")
                        loads[net] += 1
                    copied = emit(spare_by_base.get("sg13g2_xnor2", "sg13g2_xnor2_1"), xor_inputs)
                    merged.append(gate)
                else:
                    for net in inputs.values():
                        if not room(net):
                            raise Unreadable(f"net {net} is full for the copy of {gate}")
                        loads[net] += 1
                    copied = copy_layout_gate(gate, inputs)
                for reader, reader_pin in outside:
                    lines.append(("rewire", reader, reader_pin, copied))
                    moved_pins[(reader, reader_pin)] = ("copy", gate)
                loads[copied] += len(outside)
            # scan data pins on the moved buffers' nets keep the raw output too
            chain_pins = {(reader, reader_pin) for net in copies_of_held if net != held
                          for reader, reader_pin in layout_readers.get(net, ()) if reader_pin == "SCD"}
            for load, load_pin in sorted(own_pins | chain_pins):
                if layout.inputs[load][load_pin] != held:
                    lines.append(("rewire", load, load_pin, held))
                    loads[held] += 1
                    own_rewired[(load, load_pin)] = held
            loads[replacement] += len(moved) - 1
            if loads[replacement] > max_fanout:
                raise Unreadable(f"the splice of {name} puts {loads[replacement]} loads on one net")
            overrides[f"splice {held}"] = new.value(target, functions)
            for net in copies_of_held:
                splice_of[net] = f"splice {held}"
            for load, load_pin in moved:
                moved_pins[(load, load_pin)] = f"splice {held}"
            spliced.append(name)

    # the end check: with the splices applied, every other end of the layout
    # computes what the new netlist computes there
    mismatched = []
    if check_ends:
        planned = {end for end, _ in changed}
        applied = Netlist.__new__(Netlist)
        applied.__dict__.update(layout.__dict__)
        applied.inputs = {name: dict(pins) for name, pins in layout.inputs.items()}
        copies_made = {}
        for (load, load_pin), net in list(moved_pins.items()) + list(own_rewired.items()):
            if isinstance(net, tuple):
                gate = net[1]
                copy = f"copy {gate}"
                copies_made[copy] = gate
                applied.inputs[load][load_pin] = copy
            else:
                applied.inputs[load][load_pin] = net
        applied.values = dict(overrides)
        for copy, gate in copies_made.items():
            scope = {}
            for pin, net in layout.inputs[gate].items():
                scope[pin] = applied.value(splice_of.get(net, net), functions)
            output_pin = next(iter(layout.outputs[gate]))
            applied.values[copy] = eval(functions[layout.masters[gate]][output_pin], {"__builtins__": {}}, scope) & MASK
        compared = 0
        for end, net in layout.ends():
            name, pin = end
            if end in planned or end not in new_ends or (name != "port" and pin in ("CLK", "RESET_B", "GATE")):
                continue
            # the scan outputs, which synthesis ties low and the layout's chains drive
            if name == "port" and pin.startswith("scan_out"):
                continue
            if name != "port" and name in added_registers:
                continue
            compared += 1
            if applied.value(net, functions) != new.value(new_ends[end], functions):
                mismatched.append(f"{name}/{pin}")
        if mismatched:
            raise Unreadable(f"{len(mismatched)} of {compared} ends differ from the new netlist once planned: "
                             f"{mismatched[:8]}")
    summary = {"changed": [f"{name}/{pin}" for (name, pin), _ in changed if name not in added_registers],
               "registers": added_registers, "copied": gates, "nets": len(new_nets), "spliced": spliced,
               "compositions": dict(compositions), "splits": splits, "merged": merged, "refuted": refuted,
               "unchecked": unchecked, "wide": wide_checked}
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="connections of the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="connections of the changed design's synthesized netlist")
    parser.add_argument("--layout", required=True, help="connections of the frozen routed database")
    parser.add_argument("--registers", required=True, help="the changed registers, one RTL name or pattern a line")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--max-fanout", type=int, default=8, help="the cells' fanout limit")
    parser.add_argument("--spare-kinds", default="", help="the spare cells' masters, space-separated")
    parser.add_argument("--check-ends", action="store_true", help="check every other end against the new netlist")
    parser.add_argument("--taken", help="an earlier ECO's record, whose 'used' lines name the spares it took")
    parser.add_argument("--out", required=True, help="the plan, one change a line")
    args = parser.parse_args()
    try:
        old, new, layout = Netlist(args.old), Netlist(args.new), Netlist(args.layout)
        if args.taken:
            with open(args.taken) as handle:
                for line in handle:
                    fields = line.split()
                    if fields and fields[0] == "used":
                        if fields[1] not in layout.masters:
                            raise Unreadable(f"the taken spare {fields[1]} is not in the layout")
                        layout.aliases[fields[1]] = fields[2]
        with open(args.registers) as handle:
            listed = [line.split("#")[0].strip() for line in handle]
        splices = [line.split()[1] for line in listed if line.startswith("splice ")]
        listed = [line for line in listed if line and not line.startswith("splice ")]
        functions = read_functions(args.liberty)
        lines, summary = plan(old, new, layout, listed, functions, args.max_fanout, splices,
                              args.spare_kinds.split(), args.check_ends)
    except (Unreadable, KeyError) as error:
        print(f"eco cones: {error}")
        return 1
    if not summary["changed"] and not summary["registers"]:
        print("eco cones: the netlists do not differ")
        return 1
    with open(args.out, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")
    print(f"eco cones: {len(summary['registers'])} new registers, {len(summary['changed'])} changed ends, "
          f"{summary['copied']} gates copied, {summary['nets']} new nets")
    for end in summary["changed"]:
        print(f"changed {end}")
    for name in summary["registers"]:
        print(f"new {name}")
    for name in summary["spliced"]:
        print(f"spliced {name}")
    print(f"matches refuted: {len(summary['refuted'])}; kept on every value of up to {EXACT_ENDS} ends, "
          f"on 65,536 values of up to {WIDE_ENDS} ends: {len(summary['wide'])}, "
          f"on the search's 4,096 values alone (more ends): {len(summary['unchecked'])}")
    for net in summary["splits"]:
        print(f"split {net}: one of its loads moved behind a spare buffer")
    for gate in summary["merged"]:
        print(f"merged {gate}: its copy behind a splice's exclusive-or is one exclusive-nor")
    for (master, count), times in sorted(summary["compositions"].items()):
        print(f"composed {master} of {count} spare cells, {times} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
