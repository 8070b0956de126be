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
"""
import argparse
import collections
import hashlib
import re
import sys

LEAF = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13_|trk_part$)")
REGISTER = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_buf_")
DELAY = re.compile(r"^sg13g2_dlygate")
TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
         "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
# pins that the layout connects for a new register
LAYOUT_PINS = {"CLK", "RESET_B", "SCD", "SCE"}


WIDTH = 4096
MASK = (1 << WIDTH) - 1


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
                done[current] = leaf_value(f"leaf {register_name(driver[0])} {driver[1]}")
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


def plan(old, new, layout, listed, functions, max_fanout):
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
                if room(candidate):
                    result = candidate
                    break
            if result is None and (name == "port" or new.is_leaf(name)):
                raise Unreadable(f"no net of the layout carries {net} with room for one more load")
        if result is None:
            for copy in copies.get(name, []):
                if pin in copy and room(copy[pin]):
                    result = copy[pin]
                    break
            if result is None:
                copy = {}
                cell = f"eco_cell_{gates}"
                gates += 1
                copies.setdefault(name, []).append(copy)
                lines.append(("cell", cell, new.masters[name], owner))
                for input_pin, input_net in sorted(new.inputs.get(name, {}).items()):
                    lines.append(("connect", cell, input_pin, source(input_net)))
                for output_pin in sorted(new.outputs[name]):
                    copy[output_pin] = new_net(f"eco_net_{len(new_nets)}")
                    lines.append(("connect", cell, output_pin, copy[output_pin]))
                result = copy[pin]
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
    summary = {"changed": [f"{name}/{pin}" for (name, pin), _ in changed if name not in added_registers],
               "registers": added_registers, "copied": gates, "nets": len(new_nets)}
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="connections of the frozen design's synthesized netlist")
    parser.add_argument("--new", required=True, help="connections of the changed design's synthesized netlist")
    parser.add_argument("--layout", required=True, help="connections of the frozen routed database")
    parser.add_argument("--registers", required=True, help="the changed registers, one RTL name or pattern a line")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--max-fanout", type=int, default=8, help="the cells' fanout limit")
    parser.add_argument("--out", required=True, help="the plan, one change a line")
    args = parser.parse_args()
    try:
        old, new, layout = Netlist(args.old), Netlist(args.new), Netlist(args.layout)
        with open(args.registers) as handle:
            listed = [line.split("#")[0].strip() for line in handle]
        functions = read_functions(args.liberty)
        lines, summary = plan(old, new, layout, [pattern for pattern in listed if pattern], functions,
                              args.max_fanout)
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
