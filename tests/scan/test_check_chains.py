import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_chains.py")
SCAN = "sg13g2_sdfrbpq_1"
FIRST_STAGE = "u_tap.u_done_sync.stage$_DFF_PP0_"
SECOND_STAGE = "u_tap.u_done_sync.q$_DFF_PP0_"
TDO = "u_tap.tdo$_DFF_NP0_"
TAP_STATE = "u_tap.state[0]$_DFF_PN0_"


class Design:
    """A small netlist of one level, with its chains."""

    def __init__(self, name, ports):
        self.name = name
        self.ports = dict(ports)
        self.cells = {}
        self.nets = {}
        self.chains = []

    def cell(self, name, master, **pins):
        self.cells[name] = master
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))

    def chain(self, index, elements, shift=None):
        flops = [e for e in elements if e[0] == "flop"]
        lockups = [e for e in elements if e[0] == "lockup"]
        rising = [e for e in flops if e[3] == "rise"]
        self.chains.append((index, elements, len(flops), len(lockups),
                            len(rising) if shift is None else shift))

    def write(self, build):
        folder = os.path.join(build, self.name, "scan_stitch")
        os.makedirs(folder, exist_ok=True)
        nets = {net: list(pins) for net, pins in self.nets.items()}
        for port in self.ports:
            nets.setdefault(port, []).insert(0, ("PIN", port))
        lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
                 f"DESIGN {self.name} ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"COMPONENTS {len(self.cells)} ;"]
        for i, (name, master) in enumerate(self.cells.items()):
            lines.append(f"    - {name} {master} + PLACED ( {1000 * i} 0 ) N ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
        lines += ["END PINS", f"NETS {len(nets)} ;"]
        for net, pins in nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {c} {p} )" for c, p in pins) + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        with open(os.path.join(folder, f"{self.name}.def"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        text = [f"level {self.name}"]
        for index, elements, length, lockups, shift in self.chains:
            text.append(f"chain {index} scan_in[{index}] scan_out[{index}] length {length} "
                        f"lockups {lockups} shift {shift}")
            for element in elements:
                text.append(" ".join(element[:3] if element[0] == "lockup" else element))
            text.append("end")
        with open(os.path.join(folder, f"{self.name}.chains"), "w") as handle:
            handle.write("\n".join(text) + "\n")


def stitch(design, index, members):
    """Wires one chain: members are flop names, or (name, clock net) for a lockup."""
    net = f"scan_in[{index}]"
    for member in members:
        if isinstance(member, tuple):
            lockup, clock = member
            tie = lockup.replace("lockup", "tie")
            design.cell(lockup, "sg13g2_dllrq_1", D=net, GATE_N=clock, RESET_B=f"{tie}_high",
                        Q=f"{lockup}_q")
            design.cell(tie, "sg13g2_tiehi", L_HI=f"{tie}_high")
            net = f"{lockup}_q"
        else:
            design.nets.setdefault(net, []).append((member, "SCD"))
            net = f"{member}_q"
    design.nets.setdefault(net, []).append(("PIN", f"scan_out[{index}]"))


def flop(design, name, clock):
    design.cell(name, SCAN, CLK=clock, SCE="scan_en", Q=f"{name}_q")


def partition(length=2):
    ports = {"clk": "INPUT", "scan_en": "INPUT"}
    ports.update({f"scan_in[{j}]": "INPUT" for j in range(3)})
    ports.update({f"scan_out[{j}]": "OUTPUT" for j in range(3)})
    design = Design("trk_part", ports)
    for j in range(3):
        names = [f"u_lane.state_{j}_{i}$_DFF_PN0_" for i in range(length)]
        for name in names:
            flop(design, name, "clk")
        stitch(design, j, names)
        design.chain(j, [("flop", name, "clk", "rise") for name in names])
    return design


def top(mutation=None):
    ports = {"clk": "INPUT", "tap_tck": "INPUT", "scan_mode": "INPUT", "scan_en": "INPUT"}
    ports.update({f"scan_in[{c}]": "INPUT" for c in range(16)})
    ports.update({f"scan_out[{c}]": "OUTPUT" for c in range(16)})
    design = Design("trk_top", ports)
    gate = "u_clk_rst.u_aclk_gate.u_cell"
    mux = "u_clk_rst.u_tck_mux.u_cell"
    design.cell(mux, "sg13g2_mux2_2", A0="tap_tck", A1="clk", S="scan_mode", X="tck")
    design.cell(gate, "sg13g2_slgcp_1", CLK="clk", GATE="aclk_phase", SCE="scan_en", GCLK="aclk")
    design.cell("u_clk_rst.phase_tie", "sg13g2_tielo", L_LO="aclk_phase")
    design.cell("u_tap.tck_inverter", "sg13g2_inv_1", A="tck", Y="tck_n")
    for k in range(4 if mutation != "three partitions" else 3):
        pins = {}
        for j in range(3):
            pins[f"scan_in[{j}]"] = f"scan_in[{4 + 3 * k + j}]"
            pins[f"scan_out[{j}]"] = f"scan_out[{4 + 3 * k + j}]"
        design.cell(f"u_part{k}", "trk_part", clk="clk", scan_en="scan_en", **pins)

    clk = [f"u_regs.clk_{i}$_DFF_PN0_" for i in range(11)]
    aclk = [f"u_axi.aclk_{i}$_DFF_PN0_" for i in range(5)]
    for name in clk:
        flop(design, name, "clk")
    for name in aclk:
        flop(design, name, "aclk")
    for name in (FIRST_STAGE, SECOND_STAGE, TAP_STATE):
        flop(design, name, "tck")
    flop(design, TDO, "tck_n")

    def rise(name, branch):
        return ("flop", name, branch, "rise")

    members = [
        clk[0:5],
        clk[5:10],
        [clk[10], ("scan_lockup_2_0", "clk"), *aclk[0:4]],
        [aclk[4], ("scan_lockup_3_0", "aclk"), FIRST_STAGE, SECOND_STAGE, TDO, TAP_STATE],
    ]
    elements = [
        [rise(name, "clk") for name in clk[0:5]],
        [rise(name, "clk") for name in clk[5:10]],
        [rise(clk[10], "clk"), ("lockup", "scan_lockup_2_0", "clk", "rise")]
        + [rise(name, gate) for name in aclk[0:4]],
        [rise(aclk[4], gate), ("lockup", "scan_lockup_3_0", gate, "rise"), rise(FIRST_STAGE, mux),
         rise(SECOND_STAGE, mux), ("flop", TDO, mux, "fall"), rise(TAP_STATE, mux)],
    ]
    if mutation == "lockup missing":
        members[2].pop(1)
        elements[2].pop(1)
    if mutation == "ends on a first stage":
        order = [0, 1, 3, 4, 5, 2]
        members[3] = [members[3][i] for i in order]
        elements[3] = [elements[3][i] for i in order]
    if mutation == "falling flop at the end":
        order = [0, 1, 2, 3, 5, 4]
        members[3] = [members[3][i] for i in order]
        elements[3] = [elements[3][i] for i in order]
    for c in range(4):
        stitch(design, c, members[c])
        design.chain(c, elements[c])
    return design


class CheckChains(unittest.TestCase):

    def run_check(self, part, top_level):
        with tempfile.TemporaryDirectory() as build:
            if part is not None:
                part.write(build)
            if top_level is not None:
                top_level.write(build)
            result = subprocess.run([sys.executable, CHECK, "--build", build],
                                    capture_output=True, text=True, timeout=120)
        return result.returncode, result.stdout

    def assert_fails(self, part, top_level, words):
        code, output = self.run_check(part, top_level)
        self.assertEqual(code, 1, output)
        self.assertIn(words, output)

    def test_clean_design_passes(self):
        code, output = self.run_check(partition(), top())
        self.assertEqual(code, 0, output)
        self.assertIn("scan chains: passed", output)

    def test_missing_layout_fails(self):
        self.assert_fails(partition(), None, "cannot be checked")

    def test_unparsed_definition_fails(self):
        design = top()
        design.chains[0][1].append(("spare", "x", "clk", "rise"))
        self.assert_fails(partition(), design, "unparsed line")

    def test_broken_link_fails(self):
        design = top()
        name = "u_regs.clk_6$_DFF_PN0_"
        design.nets[f"{name}_q"].remove(("u_regs.clk_7$_DFF_PN0_", "SCD"))
        self.assert_fails(partition(), design, "leads to 0 scan loads")

    def test_definition_out_of_order_fails(self):
        design = top()
        elements = design.chains[0][1]
        elements[0], elements[1] = elements[1], elements[0]
        self.assert_fails(partition(), design, "the layout and the definition part")

    def test_wrong_shift_count_fails(self):
        design = top()
        index, elements, length, lockups, shift = design.chains[3]
        design.chains[3] = (index, elements, length, lockups, shift + 1)
        self.assert_fails(partition(), design, "shift cycles, written")

    def test_missing_lockup_fails(self):
        self.assert_fails(partition(), top("lockup missing"), "0 lockups from clk")

    def test_lockup_not_tied_high_fails(self):
        design = top()
        design.cells["scan_tie_2_0"] = "sg13g2_tielo"
        design.nets["scan_tie_2_0_high"] = [("scan_tie_2_0", "L_LO"), ("scan_lockup_2_0", "RESET_B")]
        self.assert_fails(partition(), design, "is not tied high")

    def test_chain_ending_on_first_stage_fails(self):
        self.assert_fails(partition(), top("ends on a first stage"), "ends the chain or meets a lockup")

    def test_falling_flop_ending_chain_fails(self):
        self.assert_fails(partition(), top("falling flop at the end"), "is not between two rising flops")

    def test_unbalanced_chains_fail(self):
        design = partition()
        design.chains.clear()
        design.nets = {}
        names = [f"u_lane.state_{j}_{i}$_DFF_PN0_" for j in range(3) for i in range(2)]
        for name in names:
            flop(design, name, "clk")
        for j, members in enumerate([names[0:3], names[3:5], names[5:6]]):
            stitch(design, j, members)
            design.chain(j, [("flop", name, "clk", "rise") for name in members])
        self.assert_fails(design, top(), "more than 2% apart")

    def test_long_chains_fail(self):
        self.assert_fails(partition(3001), top(), "a chain of 3001 flops, over 3000")

    def test_plain_flop_fails(self):
        design = partition()
        design.cells["u_lane.state_0_0$_DFF_PN0_"] = "sg13g2_dfrbpq_1"
        self.assert_fails(design, top(), "is no scan flop")

    def test_flop_on_no_chain_fails(self):
        design = partition()
        flop(design, "u_lane.spare$_DFF_PN0_", "clk")
        self.assert_fails(design, top(), "flops on no chain")

    def test_scan_enable_elsewhere_fails(self):
        design = partition()
        name = "u_lane.state_1_1$_DFF_PN0_"
        design.nets["scan_en"].remove((name, "SCE"))
        design.nets["clk"].append((name, "SCE"))
        self.assert_fails(design, top(), "is not scan_en")

    def test_inverted_link_fails(self):
        design = partition()
        name = "u_lane.state_2_0$_DFF_PN0_"
        following = "u_lane.state_2_1$_DFF_PN0_"
        design.nets[f"{name}_q"].remove((following, "SCD"))
        design.cell("u_lane.scan_inverter", "sg13g2_inv_1", A=f"{name}_q", Y="inverted")
        design.nets["inverted"].append((following, "SCD"))
        self.assert_fails(design, top(), "inverted")

    def test_crossed_scan_outputs_fail(self):
        design = partition()
        first = design.nets["u_lane.state_0_1$_DFF_PN0__q"]
        second = design.nets["u_lane.state_1_1$_DFF_PN0__q"]
        first[first.index(("PIN", "scan_out[0]"))] = ("PIN", "scan_out[1]")
        second[second.index(("PIN", "scan_out[1]"))] = ("PIN", "scan_out[0]")
        self.assert_fails(design, top(), "chain 0 ends at scan_out[1]")

    def test_other_partition_netlist_fails(self):
        design = top()
        design.nets.setdefault("clk", []).append(("u_part2", "mbist_clock"))
        self.assert_fails(partition(), design, "u_part2 has pins that the partition lacks")

    def test_three_partitions_fail(self):
        self.assert_fails(partition(), top("three partitions"), "holds 3 partitions")


if __name__ == "__main__":
    unittest.main()
