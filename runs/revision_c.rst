Revision C: the metal-only ECO
==============================

Revision C adds ``SMP_CFG`` and the conjugation of the Q samples behind the
pin register (specification, Spectral inversion). It is laid out on
revision B's routed top of each configuration by ``flow/metal_eco.tcl``,
from the spare cells that both levels now carry in their base layers
(floorplan document, Spare cells). No cell is added, removed, moved or
resized, fill included; only wiring and vias change.

The figures below come from the development builds of the flow of this
record's commit. They are not release runs: release 3.0 has not been run, and
the sign-off figures of the development runs that were made are in
runs/runs.rst.

The base with spares
--------------------

Both levels of both configurations were laid out again with the spares
(floorplan document, Spare cells), revision A's RTL unchanged. At the flow's
final stage the 48-channel partition meets setup by +0.231 ns and hold by
+0.039 ns, and its top by +0.045 and +0.101 ns (global route overflow 29
tracks); the 32-channel partition by +0.567 and +0.047 ns, and its top by
+0.487 and +0.086 ns (3 tracks). The sign-off command, run on the
development build of the 32-channel partition, gave SIGNOFF PASS (30 checks,
setup +0.621 ns, hold +0.037 ns). On the same build its top (revision A) failed
one item of lvs, "nothing shows that this macro is clean" for the
partition, whose sign-off in the same build had passed; the runs were made
with the build folder given as an absolute path, where make signoff gives
a relative one, and the cause was not found. Revision B, rebuilt as its ECO
on this base, takes spare flops for its six registers.

The change as the ECO takes it
------------------------------

The RTL adds ``SMP_CFG``'s read, error answer and write enable in a module
of their own, ``trk_regs_revision``, beside revision B's answer and map,
which stay as revision B computes them (``rdata_next_map``,
``err_next_map``, ``known_map``). Synthesis keeps the module whole, so that
revision C's new terms read revision B's next state of ``host_rdata`` and
``host_err`` as nets, and the ECO finds those nets in revision B's layout.
Written as one case statement, as the first version was, the change made
synthesis rebuild the whole read multiplexer and decode, and the plan copied
105 to 111 gates.

Revision C is synthesized with the spares' cell kinds alone (NAND2, NOR2,
INV, XOR2, XNOR2, MUX2, A21OI, O21AI and BUF, of any size, with the flops,
ties and clock cells), so that its new logic maps onto spares as synthesis
built it. Synthesized with the full library, the same plan needed 58 to 82
gates once every kind that no spare has was composed of spare kinds.

The plan
--------

``scripts/eco_cones.py`` compares the synthesized netlists of revisions B
and C against revision B's routed top. ``eco/revision_c.registers`` names
three registers whose fan-in is copied (``host_rdata`` bits 0 and 1 and
``host_err``) and splices the eight Q pin registers: every reader of a pin
register's output in the layout moves to the output of the new netlist's
gate that reads the register and ``SMP_CFG``, except the register's own
next-state logic and the scan chains, which keep the raw output. A gate that
both the register's own next state and other logic read is copied for the
other logic. A net of the layout is reused for a net of the new logic where
both compute the same bits: under the search's 4,096 random values, then over
every value of their ends where these are 20 or fewer, and on 65,536 values
drawn mostly sparse or dense where they are up to 400. A full net of the
layout hands one of its loads to a spare buffer. Before the plan is written,
an end check evaluates every register input, macro input and output port of
the layout with the plan applied, and compares them with the new netlist.
Equivalence of the layout with the synthesized revision C proves the result.

=============================  ==================  ==================
plan                           48 channels         32 channels
=============================  ==================  ==================
new registers (spare flops)    2                   2
gates                          48                  47
by kind                        12 NOR2, 10 INV,    12 NOR2, 10 INV,
                               9 NAND2, 8 XOR2,    9 NAND2, 8 XOR2,
                               4 MUX2, 2 A21OI,    4 MUX2, 2 A21OI,
                               2 O21AI, 1 BUF2     2 O21AI
matches refuted                4                   4
full net split by a buffer     ``u_regs.address    none
                               [2]``
=============================  ==================  ==================

The stage
---------

The stage takes a copy of revision B's routed top. Each new register takes
the nearest free spare flip-flop of its clock and reset to the drivers of
the logic on its D and Q nets; the gates then take spares one at a time, each
the nearest free spare of its kind to the layout cells and the spares already
taken on its nets, and a gate that takes over the loads of a net of the
layout, as a splice's exclusive-or does, to that net's driver. A taken spare leaves its tie; a new register's output is
the spare's chain net, which its new loads join. Gates that nothing reads any
more would stay in place with their inputs tied to a spare tie (none in
these runs, since revision C reuses revision B's logic whole). The touched
nets lose their wires and are routed again by incremental global and
detailed routing; antennas are mended by the router and by metal bridges
only. The stage fails if any cell of the start differs in name, master,
place or orientation.

=============================  ==================  ==================
ECO                            48 channels         32 channels
=============================  ==================  ==================
spares taken                   50                  49
gates tied off                 0                   0
nets rerouted                  120                 120
cells added / removed / moved  0 / 0 / 0           0 / 0 / 0
=============================  ==================  ==================

Distance of each taken spare from its aim, the mean place of the cells on
its nets, in um (least / mean / most):

============  =====  ===================  =====  ===================
kind          48 ch                       32 ch
============  =====  ===================  =====  ===================
scan flop     2      189 / 224 / 259      2      255 / 330 / 404
XOR2          8      13 / 30 / 48         8      15 / 59 / 215
NAND2         9      2 / 79 / 206         9      10 / 76 / 189
NOR2          12     6 / 100 / 208        12     6 / 98 / 242
INV           10     1 / 69 / 256         10     1 / 76 / 318
MUX2          4      21 / 75 / 119        4      56 / 94 / 127
A21OI         2      30 / 45 / 60         2      90 / 92 / 93
O21AI         2      224 / 311 / 397      2      221 / 244 / 268
BUF2          1      278                  0
============  =====  ===================  =====  ===================

The exclusive-ors aim at their pin registers. Aimed at the mean place of
their loads, which the band's registers across the die pull towards the
band's middle, they stood 160 to 448 um from it and drove the old loads from
the east block, and the 32-channel top missed setup by 0.517 ns.

Timing after the final stage, extracted, worst slack in ns (setup at slow,
hold at fast), revision A / B / C:

==============  ==========================  ==========================
mode, check     48 channels                 32 channels
==============  ==========================  ==========================
func setup      +0.045 / +0.045 / +0.045    +0.487 / +0.452 / -0.249
func hold       +0.101 / +0.101 / +0.026    +0.124 / +0.124 / +0.124
capture setup   +0.045 / +0.045 / +0.045    +0.487 / +0.452 / -0.249
shift setup     +1.115 / +1.114 / +1.112    +1.316 / +1.317 / +1.316
shift hold      +0.101 / +0.101 / +0.026    +0.086 / +0.086 / +0.086
==============  ==========================  ==========================

The mask check (``make masks-revision-c``) compared the GDS of revisions B
and C of the 48-channel top layer by layer on the last round: every base
layer (Activ, GatPoly, Cont, the implants, wells, the SRAMs' own layers) and
Metal1 are identical, and ten mask layers differ, the list that the change
hands to the mask shop:

==================  =======  ==============  ============
layer               GDS      XOR area (um2)  XOR polygons
==================  =======  ==============  ============
Metal2.drawing      10/0     1,173.0         4,919
Via1.drawing        19/0     3.1             150
Via2.drawing        29/0     25.2            699
Metal3.drawing      30/0     1,529.7         2,941
Via3.drawing        49/0     15.1            419
Metal4.drawing      50/0     1,987.7         2,371
Via4.drawing        66/0     12.5            346
Metal5.drawing      67/0     1,293.0         775
TopVia1.drawing     125/0    3.9             22
TopMetal1.drawing   126/0    2,584.0         38
==================  =======  ==============  ============

TopMetal2 and TopVia2, and the 28 other layers of the layout, are identical.
The 32-channel top gave the same list of ten layers, with every base layer
and Metal1 identical.
The own proofs (synthesis against the RTL, and the layout against the
synthesis) passed on the last round of both configurations.

Rounds that failed
------------------

* The first end check found 10 of 5,407 ends unlike the new netlist: the
  two registers that revision B keeps in spare flops, whose random values
  went by the spare's name (the plan now reads revision B's record for their
  names), and the pin registers' own D pins, since the splice had moved
  their feedback too. Keeping the register's own cone on the raw output
  left 108, and then 64 (the snapshot SRAMs' write data): an inverter of the
  raw Q fed both the register's hold path and the requantizer, so it is now
  copied for the requantizer. A repair buffer of a pin register that fed both
  the band's registers and the next link's scan data pin carried the chain
  through the exclusive-or, which the chain check found (chain 1 ended after
  316 of its 783 flops); scan data pins on such buffers now keep the raw
  output.
* With one XOR2 a cluster, the exclusive-ors stood up to 814 um from the
  pin registers, and a size-1 XOR2 driving its old loads over that distance
  missed setup by 1.903 ns at the slow corner. The clusters beside the
  sample input now hold four XOR2 and two XNOR2.
* The band's routes bind the top. With ten clusters in the band the global
  route of the 48-channel top overflowed by 133 tracks (the flow takes more
  than 50 as a floorplan to mend), with six to eight by 27 to 72 tracks, and
  with the seven of the release by 7 to 30 tracks in the placements tried,
  and the 32-channel top by 5 to 24. A pair right under the E1 pins took the
  room beside their input buffers, where the 32-channel top then found no
  place for an antenna diode (one violation at global route); the pair now
  stands at the band's north edge. An east block cluster later took the same
  pocket with the same result, so clusters now keep 20 um from the first
  free row in from every signal pin, and the global route bridges in metal
  what one diode leaves of a violation.
* A 32-channel chain ended on a spare flop, which is kept from buffering, so
  its scan output had no port buffer and the netlist an ``assign``, which the
  scan views refused. Such a flop is now set free for the port buffers.
* The own proof of the layout paired none of the registers that revisions B
  and C keep in spare flops and ended NOT-EQUIVALENT; it now reads the
  layout's netlist with those spares named after their registers, as the
  ECO records give them.
* With those paired, the proof found revision C's read of 0x018 and of
  ``ID`` wrong (reading ``IRQ_STATUS`` at 0x00C gave bit 0 as 0): the plan
  had taken a decode net of revision B for a net of revision C that differs
  at one address, which the 4,096 random values did not reach. The exact
  check then refuted five such matches, and the copied decode grew to 105
  gates, which missed setup by 16.1 ns (48 channels) and 22.6 ns (32). With
  the change written beside revision B's answer, a second round took the
  registers' old next state for their new one (they differ only when 0x018
  or ``ID`` is read), which the wide check of 65,536 values now refutes.
* Compositions of kinds that no spare has (an OR4 of six cells, a NAND4 of
  five) and a greedy choice of spares left the decode of ``SMP_CFG``'s write
  0.56 to 3.9 ns short in several rounds. Balanced compositions with shared
  input inverters, two more decoder clusters of NAND2, NOR2 and INV, flops
  placed by the drivers of their logic, and synthesis onto the spares' kinds
  took it to the slack of revision A.

What stays open
---------------

The 32-channel revision C misses setup by 0.249 ns on the path from the
``SMP_CFG`` flop of E1 through its exclusive-or into the snapshot's write
data: both are size-1 spares, the flop drives seven loads (0.275 pF, 1.57 ns)
from the register decoder to the band's east end, and its spare stands 255 to
404 um from the mean place of its logic. Two tries made it worse: placing the
flops after the gates, near their loads (-0.427 ns), and driving far loads
through a spare buffer (-0.625 ns). In the placement before the last, with
the same stage, the 32-channel top met setup with +0.718 ns. The 48-channel
revision C meets setup as revision A does, but its fast-corner hold of
+0.026 ns at the flow's extraction leaves no margin, and a metal-only change
cannot add hold buffers but from spares.

Not checked here
----------------

The ECO was run on one layout of each configuration. The own checks other
than the proofs and the mask check (capture, shift, four-state, skew, hold
buffers, flat timing, IR, TopMetal2) ran on earlier rounds of revision C, not
on the last one (capture passed there on every procedure with 0 wrong bits),
and the sign-off command's runs are those of runs/runs.rst.
