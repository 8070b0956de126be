Revision B: the ECO on the routed top
=====================================

Revision B adds the sample framing monitor and changes ``ID`` (Specification,
Sample framing monitor). It was made as a functional ECO on revision A's
routed top of each configuration, which make rebuilds first, byte for byte,
from the unchanged RTL and scripts (flow/README.rst, Revision B: the ECO).
The partitions are not touched.

What the ECO changed
--------------------

Four registers of the top take new logic (``u_regs.host_rdata`` bits 0, 1
and 6 for ``ID`` and the reads of bit 6, and ``u_regs.irq_level``), and six
are new (the monitor's ``framed``, ``frame_count[1:0]`` and
``frame_error``, and bit 6 of ``IRQ_STATUS`` and ``IRQ_ENABLE``). The plan
took 49 gates from the synthesized revision B and reused the layout's nets
for the rest of their fan-in. Figures of the ECO stage (``eco.rpt``) and of
the sign-off command's ``frozen`` check in the release 2.2 runs, against the
targets that were set before the first sign-off run:

===============================  ===========  ===========  ===========
figure                           target       48 channels  32 channels
===============================  ===========  ===========  ===========
cells added                      at most 155  55           55
cells removed                    none set     25           26
cells moved                      0            0            0
cells resized                    none set     0            0
nets rerouted (sign-off)         at most 310  210          221
nets rerouted (ECO stage)        none set     153          155
===============================  ===========  ===========  ===========

The added cells are the six scan flip-flops and 12 ``a22oi``, 10 ``nand2``,
5 ``o21ai``, 5 ``inv``, 4 ``nor2``, 4 ``and4``, 3 ``nand4``, 2 ``a21oi`` and
one each of ``or3``, ``nor3``, ``nand3`` and ``a21o`` (48 channels). The
removed cells are gates of the old read decoder of ``host_rdata`` and one
repair buffer, which read nothing once the four registers took their new
logic. The sign-off command counts more rerouted nets than the ECO stage
destroyed, since it counts the new and removed nets as well, and the
detailed router moved the wires of 32 neighbouring nets of the 48-channel
top (release 2.2 run).

Each new flop takes its clock leaf, reset and scan enable from the nearest
flop of its clock and reset whose net has room under the fanout limit of 8,
stands beside the flop of its leaf and enters that flop's chain ahead of it.
In the 48-channel top these flops are 7 to 62 um from the mean place of
their logic, on leaves 160, 164, 174, 192 and 341 of ``clk``. In the
32-channel top every leaf near the register decoder and the sample input
already drives 8 flops, and the nearest with room are 134 to 612 um away,
so the monitor's flops stand there, with long data wires that timing
accepts. Chain 1 of the 48-channel top grew from 772 to 778 flops, within
1% of the others; the 32-channel chains are 771 to 776. Detailed placement
moved one new cell of the 32-channel top 155 um from its target, as no site
was free nearer, and none of the 48-channel top over 12 rows. Detailed
routing of the touched nets ended with no marker, and no antenna was left.

Cells removed
-------------

The gates that the ECO removed, as its report lists them and as the
``frozen`` table of each configuration excepts them beside the six new
flops:

48 channels::

    rebuffer23684, u_regs._1243_, u_regs._1244_, u_regs._1259_,
    u_regs._1260_, u_regs._1268_, u_regs._1270_, u_regs._1271_,
    u_regs._1272_, u_regs._1282_, u_regs._1289_, u_regs._1290_,
    u_regs._1292_, u_regs._1293_, u_regs._1295_, u_regs._1297_,
    u_regs._1364_, u_regs._1365_, u_regs._1366_, u_regs._1368_,
    u_regs._1369_, u_regs._1372_, u_regs._2378_, u_regs._2379_,
    u_regs._2380_

32 channels::

    rebuffer26486, rebuffer26983, u_regs._1243_, u_regs._1244_,
    u_regs._1259_, u_regs._1260_, u_regs._1268_, u_regs._1270_,
    u_regs._1271_, u_regs._1272_, u_regs._1282_, u_regs._1289_,
    u_regs._1290_, u_regs._1292_, u_regs._1293_, u_regs._1295_,
    u_regs._1297_, u_regs._1364_, u_regs._1365_, u_regs._1366_,
    u_regs._1368_, u_regs._1369_, u_regs._1372_, u_regs._2378_,
    u_regs._2379_, u_regs._2380_

Timing
------

The routed top's own extraction, revision A against revision B, worst
setup and hold slack in ns; the sign-off command's figures are in the
release record.

=============  =================  =================  =================  =================
scene          48 ch, A           48 ch, B           32 ch, A           32 ch, B
=============  =================  =================  =================  =================
func slow      +0.200 / +0.381    +0.200 / +0.381    +0.628 / +0.293    +0.628 / +0.294
func typ       +2.081 / +0.206    +2.080 / +0.206    +2.357 / +0.164    +2.351 / +0.164
func fast      +2.676 / +0.111    +2.675 / +0.111    +2.835 / +0.081    +2.831 / +0.081
capture slow   +0.200 / +0.381    +0.200 / +0.381    +0.628 / +0.293    +0.628 / +0.294
capture typ    +1.274 / +0.206    +1.274 / +0.206    +1.317 / +0.164    +1.317 / +0.164
capture fast   +1.578 / +0.111    +1.578 / +0.111    +1.606 / +0.081    +1.605 / +0.081
shift slow     +1.906 / +0.303    +1.906 / +0.303    +2.199 / +0.293    +2.197 / +0.294
shift typ      +2.573 / +0.161    +2.574 / +0.161    +2.775 / +0.164    +2.774 / +0.164
shift fast     +2.944 / +0.079    +2.944 / +0.079    +3.103 / +0.081    +3.102 / +0.081
=============  =================  =================  =================  =================

The worst paths are revision A's. No hold buffer was needed.

Rounds that failed
------------------

The first plan compared the two synthesized netlists by structure and found
2,492 changed register and macro inputs, with 10,027 gates to copy:
synthesis had rebuilt unchanged logic, the TAP's state machine among it,
since the new monitor moved its estimate of the critical path from the AES
state to the sample counter. The plan was not run. The changed registers are
now named in ``eco/revision_b.registers``, and equivalence checking proves
the list.

With structural matching alone, the plan copied 123 gates. The ECO routed
clean and met timing (+0.169 ns at the slow corner in the stage's own
extraction), but the sign-off command counted 366 rerouted nets against the
target of 310, and 40 removed cells. Matching by function under random
values of the registers took the copied gates to 37, and the sign-off
command's ``equiv`` then failed on ``host_rdata`` bits 0, 1 and 6: the address
compare of the read decoder is true for about one value in 16,000, so under
uniform random values three gates of the old decoder looked equal to new
ones. Drawn with a density of its own for each bit position, the values tell
them apart: 42 gates were copied, and ``equiv`` and ``frozen`` passed.

The first whole sign-off run of revision B (48 channels) then failed
``electrical`` on nine nets with 9 to 11 loads against the fanout limit of
8: four nets of the old decoder that the plan had reused, the clock leaf 160
and three reset and scan enable nets that took the new flops. The plan now
reuses a net only while it has room, and copies the gate again where it has
none (49 gates), and each new flop takes each of its three nets from the
nearest flop whose net has room. Taking all three from one flop had put the
32-channel monitor's flops 600 um from their logic, and its slow setup
slack fell from +0.628 to +0.082 ns in the stage's extraction; taken one by
one, the slack stayed +0.628 ns.

The project's own equivalence check of the layout against the RTL ended
undecided after 1,800 s, since the hints of the new synthesis do not follow
the layout's unchanged logic, which keeps revision A's structure. It now
proves the synthesized revision B against the RTL (with its hints) and the
layout against that netlist (without hints), in about a minute. The hold
buffer check refused the six new registers until it was given the ECO's
report. The capture check's rule that each ``aclk`` pulse of ``launch_capture_aclk``
changes some ``aclk`` register failed on the 32-channel revision B top, whose
pattern that loads ``aclk_phase`` 0 changed none at its one ``aclk`` pulse.
Asked over the procedure's patterns, it failed again once the new flops
moved in that top's chains (no register changed at any of the three
``aclk`` pulses). Whether a register changes depends on the loaded values,
so the bench now counts the edges at the clock pins of the first and last
flop of each clock, and ``aclk``'s must rise exactly at the pulses that it
follows (Scan chains, Capture simulation). The wrong copy that takes
``aclk_phase`` inverted fails on that rule.

On the base with spares (release 3.0)
-------------------------------------

Release 3.0 lays out revision A again with spare cells in the base of both
levels (floorplan document, Spare cells), and revision B is rebuilt as its
ECO on that base. Its six new registers now take spare flip-flops, which
are sinks of the clock tree and links of the chains already, so the chains
and the tree are revision A's. Figures of the ECO stage (``eco.rpt``) and of
the sign-off command's ``frozen`` check, from the release 3.0 runs (release
record):

===============================  ===========  ===========  ===========
figure                           target       48 channels  32 channels
===============================  ===========  ===========  ===========
cells added                      at most 155  48           47
cells removed                    none set     26           26
cells moved                      0            0            0
cells resized                    none set     0            0
nets rerouted (sign-off)         at most 310  189          191
nets rerouted (ECO stage)        none set     138          137
spare flip-flops taken           none set     6            6
spare flop from its logic (um)   none set     43 to 150    56 to 213
===============================  ===========  ===========  ===========

In release 2.2 the 32-channel monitor flops stood 134 to 612 um from their
logic, since every clock leaf near them already drove 8 flops; the spares
beside the register decoder and the sample input take that distance to 56
to 213 um. The added cells are 41 or 42 gates and three ``sg13g2_buf_2``:
a new gate whose loads stand more than 300 um from it drives them through a
buffer beside it (flow/README.rst, Revision B: the ECO). The first release
run of this base, without that rule, failed two checks of the 32-channel
revision B: a size-1 ``nand4`` (``eco_cell_25``) drove its one load 597 um
away with a slew of 2.512 ns at the slow corner, over the limit of 2.507 ns,
and ``frozen`` found ``u_regs._1239_`` removed but not excepted, since the
32-channel list had been written from an ECO on an earlier tree of the same
base. The exceptions are now checked against the ECO's report by
``make frozen-except-revision-b``, which failed on that list before it was
mended.

On the top of commit 0c510f5 the 32-channel ECO also removed two antenna
diodes of a dead net, ``port_antenna_1063`` and ``port_antenna_1073``, which
its report then listed among the removed cells and the except list named.
Sign-off's ``frozen`` counted 27 removed cells, not 29, and failed the two
names as matching no change. Since commit e452c55 the report lists diodes
apart, the except lists name none, and ``make frozen-except-revision-b``
fails a list that names a removed diode (its unit case ``diode.toml``).
