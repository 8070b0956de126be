Revision C: the metal-only ECO
==============================

Revision C adds ``SMP_CFG`` and the conjugation of the Q samples behind the
pin register (specification, Spectral inversion). It is laid out on
revision B's routed top of each configuration by ``flow/metal_eco.tcl``,
from the spare cells that both levels now carry in their base layers
(floorplan document, Spare cells). No cell is added, removed, moved or
resized, fill included; only wiring and vias change.

The figures below are those of the release 3.0 runs (commit 021c99b,
release record), whose layouts equal those of the development builds in
``build/`` of the workspace byte for byte; the rounds that failed were
development builds.

The base with spares
--------------------

Both levels of both configurations were laid out again with the spares
(floorplan document, Spare cells), revision A's RTL unchanged. At the flow's
final stage the 48-channel partition meets setup by +0.231 ns and hold by
+0.039 ns, and its top by +0.045 and +0.101 ns (global route overflow 29
tracks); the 32-channel partition by +0.567 and +0.047 ns, and its top by
+0.213 and +0.118 ns, with the first of its clock tree's tries (see Rounds
that failed). The sign-off command, run on the
development build of the 32-channel partition, gave SIGNOFF PASS (30 checks,
setup +0.621 ns, hold +0.037 ns). On the same build its top (revision A) failed
one item of lvs, "nothing shows that this macro is clean" for the
partition, whose sign-off in the same build had passed. That build lay
outside the project's folder, and the partition's report then names no GDS
among its inputs (release 2.2's, made under ``build/``, names
``build/lanes2/trk_part/final/trk_part.gds`` with its hash), so the top's run
found nothing that ties the partition's GDS to a clean run; it then also
checked the partition's inside in its own DRC, which took 88 minutes for one
deck against 6.5 in release 2.2. Revision B, rebuilt as its ECO on this base,
takes spare flops for its six registers.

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

An inverter of a pin register's output that both the register's own next
state and the snapshot read is copied for the snapshot behind the splice's
exclusive-or; the copy is one exclusive-nor of the exclusive-or's inputs,
not an inverter in series behind it (two such, ``_4176_`` and ``_4185_``, in
both configurations).

=============================  ==================  ==================
plan                           48 channels         32 channels
=============================  ==================  ==================
new registers (spare flops)    2                   2
gates                          48                  47
by kind                        12 NOR2, 9 NAND2,   12 NOR2, 9 NAND2,
                               8 INV, 8 XOR2,      8 INV, 8 XOR2,
                               4 MUX2, 2 XNOR2,    4 MUX2, 2 XNOR2,
                               2 A21OI, 2 O21AI,   2 A21OI, 2 O21AI
                               1 BUF2
matches refuted                4                   4
full net split by a buffer     ``u_regs.address    none
                               [2]``
=============================  ==================  ==================

The stage
---------

The stage takes a copy of revision B's routed top. Each new register takes
the nearest free spare flip-flop of its clock and reset to the drivers of
the logic on its D and Q nets, or, where a splice's gate reads it, as both
``SMP_CFG`` registers are read, to the registers that the splice takes
over: its output then sets the sample path in every cycle, while its input
is a register write with the cycle to spare. Such a register keeps on its
own output only the loads within 200 um; the others (its write and read
logic) hang on the nearest free spare buffer. The gates then take spares one at a time, each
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
spares taken                   52                  51
gates tied off                 0                   0
nets rerouted                  124                 124
cells added / removed / moved  0 / 0 / 0           0 / 0 / 0
=============================  ==================  ==================

Distance of each taken spare from its aim, the mean place of the cells on
its nets, in um (least / mean / most):

============  =====  ===================  =====  ===================
kind          48 ch                       32 ch
============  =====  ===================  =====  ===================
scan flop     2      0 / 11 / 22          2      10 / 125 / 240
XOR2          8      13 / 30 / 48         8      15 / 59 / 215
XNOR2         2      185 / 215 / 245      2      206 / 235 / 264
NAND2         9      0 / 61 / 187         9      10 / 70 / 141
NOR2          12     6 / 99 / 208         12     6 / 96 / 242
INV           8      1 / 60 / 307         8      1 / 72 / 304
MUX2          4      21 / 105 / 156       4      56 / 108 / 173
A21OI         2      30 / 45 / 60         2      90 / 93 / 95
O21AI         2      224 / 311 / 397      2      221 / 245 / 269
BUF2          3      14 / 108 / 278       2      14 / 23 / 31
============  =====  ===================  =====  ===================

The scan flops' figure is the distance from the registers that their splices
take over, and the far-load buffers' (two in each configuration) the
distance from their flop.

The exclusive-ors aim at their pin registers. Aimed at the mean place of
their loads, which the band's registers across the die pull towards the
band's middle, they stood 160 to 448 um from it and drove the old loads from
the east block, and the 32-channel top missed setup by 0.517 ns.

Timing after the final stage, extracted, worst slack in ns (setup at slow,
hold at fast), revision A / B / C:

==============  ==========================  ==========================
mode, check     48 channels                 32 channels
==============  ==========================  ==========================
func setup      +0.045 / +0.045 / +0.045    +0.213 / +0.213 / +0.213
func hold       +0.101 / +0.101 / +0.025    +0.118 / +0.118 / +0.118
capture setup   +0.045 / +0.045 / +0.045    +0.213 / +0.213 / +0.213
shift setup     +1.115 / +1.115 / +1.113    +1.404 / +1.404 / +1.401
shift hold      +0.101 / +0.101 / +0.025    +0.118 / +0.118 / +0.118
==============  ==========================  ==========================

The sign-off command's extraction, in the release runs, gives setup / hold
of +0.237 / +0.105, +0.237 / +0.105 and +0.237 / +0.016 ns at 48 channels and +0.336 / +0.114, +0.335 / +0.114 and
+0.335 / +0.114 ns at 32 (revisions A, B, C).

The mask check (``make masks-revision-c``) compared the GDS of revisions B
and C of the top layer by layer in both configurations: every base layer
(Activ, GatPoly, Cont, the implants, wells, the SRAMs' own layers) and
Metal1 are identical, and ten mask layers differ, the list that the change
hands to the mask shop (48-channel top):

==================  =======  ==============  ============
layer               GDS      XOR area (um2)  XOR polygons
==================  =======  ==============  ============
Metal2.drawing      10/0     1,408.4         5,757
Via1.drawing        19/0     3.6             254
Via2.drawing        29/0     27.3            755
Metal3.drawing      30/0     1,578.3         3,326
Via3.drawing        49/0     16.1            445
Metal4.drawing      50/0     1,936.6         2,095
Via4.drawing        66/0     11.3            314
Metal5.drawing      67/0     1,178.6         516
TopVia1.drawing     125/0    2.5             14
TopMetal1.drawing   126/0    2,401.3         21
==================  =======  ==============  ============

TopMetal2 and TopVia2, and the 28 other layers of the layout, are identical.
The 32-channel top gave the same list of ten layers, with every base layer
and Metal1 identical. The own proofs (synthesis against the RTL, and the
layout against the synthesis) passed in both configurations, and the
sign-off command's ``frozen`` table held revision C to revision B for
ports, pins, pin order, outline, base layers and clock tree with no
exception: 0 cells added, removed, moved or resized, and 136 nets rerouted
in each configuration against the goal of 140 (the ECO stage touched 124;
the detailed router moved 12 neighbouring nets).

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
* With its ``SMP_CFG`` flops aimed at the mean place of their write and read
  logic and of the pin registers, the 32-channel top missed setup by
  0.249 ns, from the L5 flop through an exclusive-or and an inverter into
  the snapshot's write data: the flop, a size-1 spare 404 um from its aim by
  the register decoder, drove seven loads from there to the band's east end
  (0.275 pF, 1.57 ns), and the inverter, copied behind the exclusive-or,
  stood 318 um away and drove 0.136 pF (1.16 ns). Two earlier tries had made
  it worse one at a time: flops placed after the gates, near their loads
  (-0.427 ns), and far loads driven through a spare buffer (-0.625 ns). The
  round of this record takes the three together as the path showed them
  needed: the flops by the registers that their splices take over, their
  write and read logic behind a spare buffer, and an exclusive-nor in place
  of the inverter behind the exclusive-or. The 32-channel top then met
  setup by +0.444 ns (revision B: +0.452), and the 48-channel one kept
  +0.045 ns.
* The 32-channel top with spares failed the hold-cell target: 688 hold
  cells, 2.32% of its cell area against 2% (release 2.2: 0.91%), 151 of
  their chains in front of the band's dump registers ``mid_dump_data``,
  whose clock came 0.2 ns later than in release 2.2 at the fast corner
  (1.28 against 1.09 ns) while the partitions' clock pins stayed at 0.36 to
  0.40 ns. Its clock tree had been built four times: the first try's SRAM
  lead, 0.296 to 0.339 ns, was refused for 4 ps under the window of 0.30 to
  0.35 ns; each later try starts from the tree before it and lands
  elsewhere, even with the first ask, and the stage keeps the last when all
  miss. The top now aims at 0.325 ns as before and takes a try from 0.29 ns:
  the 32-channel top keeps its first tree (hold cells 1.25%, setup +0.213
  ns), and no try of the 48-channel top falls in either window, so its
  layouts are unchanged byte for byte. Taking a window of 0.29 to 0.35 ns
  with its middle as the aim gave the 32-channel top +0.661 ns and 0.79%,
  but moved the 48-channel tree, whose global route then missed setup by
  0.29 ns and was rejected.

* The first release run (commit 620065c) failed two checks of the
  32-channel revision C: ``electrical``, on the slew of a revision B gate
  that it inherits (revision B's record), and the goal on rerouted nets,
  142 against 140, as the router had moved 18 neighbouring nets beside the
  124 that the ECO touched. On revision B rebuilt with its far loads behind
  buffers, the same ECO touched the same 124 nets and the router moved 12
  (136). That fall is a side effect of the new start, not of a change to the
  ECO, and a margin of four nets is thin: the ECO holds no other wire in
  place while it routes.

On the base of release 3.1
--------------------------

The figures above are those of release 3.0. The TAP's status copy (commit
aef3008) changed the top's netlist, and its new placement (the best of four
draws, runs/top_route.rst) is a new base for revisions B and C. On it the
32-channel revision C missed setup by 2.669 ns at the flow's slow corner,
which the routed-layout check of the landing check caught: the write decode
of the conjugate registers ran from ``u_regs.address[2]`` through nine spare
gates in eight clusters, 405 um to its first buffer and 1,000 um from the
MUX2 to the flip-flop, each gate taken alone near the cells known so far.

After that first choice the ECO now moves each gate, in turns until none
moves, to the free spare of its kind that gives its nets the least
half-perimeter, a net of the layout counted by its driver (commit 98744de):

===================================  =================  =================
figure (flow's extraction)           48 channels        32 channels
===================================  =================  =================
moves, turns                         10, 3              32, 4
spares taken, gates tied off         49, 1              49, 2
nets touched by the ECO              118                125
worst setup, slow (ns), before       \-                 -2.669
worst setup, slow (ns), after        +0.221             +0.350
worst hold, fast (ns), after         +0.097             +0.102
===================================  =================  =================

The sign-off figures of release 3.1 are in the release record.

What stays open
---------------

The 48-channel revision C holds +0.025 ns at the fast corner at the flow's
extraction and +0.016 ns at sign-off (revision B: +0.101 and +0.105), on the
scan data link from ``u_smp_in.smp_l5_q[0]`` to the next flop of its chain:
the splice took that register's other loads onto the exclusive-or, so its
own output net is shorter and faster. A metal-only change could slow it only
with a spare. Its top is open on the outline goal, as revisions A and B are.

Not checked here
----------------

The ECO was run on one layout of each configuration. The release runs ran
every own check of revision C on both configurations (release record).
