Floorplan and clocking
======================

The floorplan follows the data flow. Samples enter at the notch, next to the
ADCs, and are broadcast through the middle band to the four partitions. The
replay stream leaves the snapshot SRAMs in the east block and takes the same
way. The partitions' record streams and read answers merge in the band, in
two stages beside the partitions' pins, and one stream and one answer run on
to the dump output and the register file at the south end of the east block,
toward the SoC bus. The TAP and the scan ports have their pins at the west
end of the band. The TAP and the memory test controller, whose march engines
drive the eight top SRAMs, stand in the east block beside them.

Outline
-------

The top is an L: a bounding box of aspect 1.2 with 15% notched from its
north-east corner. The partitions stand in two rows of two, ``u_part0`` and
``u_part1`` along the south edge in R0 and ``u_part2`` and ``u_part3`` along
the north edge in MX, so that every partition's pin edge faces the middle
band. The two partitions of a row are 30 um apart. The east block is the
column east of both rows below the notch, and the notch reaches down to the
foot of the north row, so the band meets the notch's west inner edge.

The sizes are derived by ``flow/size.tcl`` from the synthesis areas and from
the nets counted across the band and down the east column on a placed top
(``make cuts``, ``flow/cut_count.tcl``):

=====================================  ===========================================
size                                   rule
=====================================  ===========================================
partition core                         1.10 x cell area / 0.62 + SRAM area, with
                                       every flip-flop counted at its scan twin
                                       (the clock tree and repair added 9.3% in the first routed partition)
partition outline                      core and a 6 um margin; its height and width
                                       follow from the outline below
bounding box                           width 1.2 x height
notch                                  15% of the bounding box, from the top edge
                                       down to the foot of the north row
middle band                            0.32 um for each net of the widest cut across
                                       it, grown until the east column holds the
                                       top's SRAMs with halos and its east units'
                                       cells at 62%
east column                            at least the snapshot SRAMs, a 15 um halo
                                       and 0.424 um for each net of the widest cut
                                       down the strip west of them; at least the two
                                       chip SRAM pairs, three halos and 1.16 um for
                                       each of the 191 south pins
=====================================  ===========================================

The room a net takes is that of the routed top of release 1.0, counted the
same way on its placement: 803 nets across a band of 250 um, 745 down a strip
of 316 um, and 191 south pins that routed 222 um apart on Metal2 and
overflowed at 150 um. The pins now alternate between Metal2 and Metal4, but
their routes share the span's vertical tracks with the strip's on every
layer, and a span of 133 um overflowed by 664 tracks (runs/band_trees.rst),
so the pitch stands. The east units' cells are held to the column alone,
because where the band counted as room they spread into it and doubled the
nets across it.

At ``LANES`` = 2 the partition is sized from its cells placed at global
route (``make LANES=2 estimate``), and at ``LANES`` = 3 it keeps its released
outline, so that it rebuilds byte for byte, and the L's aspect follows:

==========================  =====================  =====================
figure                      ``LANES`` = 3          ``LANES`` = 2
==========================  =====================  =====================
widest cut, band (nets)     541                    618
widest cut, column (nets)   426                    480
band (um)                   180                    200
partition (um)              1,131.84 x 1,292.76    980.64 x 1,186.92
L (um)                      3,433.92 x 2,808.54    3,130.56 x 2,611.98
notch (um)                  1,084.32 x 1,334.34    1,000.32 x 1,224.72
east column (um)            1,099.68 x 1,428.84    1,098.72 x 1,341.90
L area                      8.20 mm2               6.95 mm2
bounding box                9,644,302 um2          8,176,960 um2
aspect                      1.223                  1.199
==========================  =====================  =====================

Both columns are set by the south pins' floor. The 32-channel L meets the
specification's 7.0 mm2 and its bounding box goal of 8,235,300 um2; the
48-channel L does not.

Area budget
-----------

The specification's 7.0 mm2 cannot be reached with the partitions as they
are. The recorded layouts (partition sign-off of commit aecd990, top of
7270f84) hold these areas:

=====================================  ===========  ===========
content                                mm2 each     mm2 in all
=====================================  ===========  ===========
partition standard cells, placed       0.697        2.788
top standard cells, placed             0.351        0.351
partition SRAMs (two 512x64)           0.300        1.201
top SRAMs (four 512x64, four 256x32)   0.798        0.798
=====================================  ===========  ===========

At 62% with no margin, channel, band or halo, the standard cells alone take
3.139 / 0.62 = 5.06 mm2, and with the SRAMs 7.06 mm2. Any outline is larger:
the partitions' margins and SRAM halos, the channels between them, the band
and the top's own margin come on top.

The outline's shape adds more. With the partitions in two rows of two, an
aspect of 1.2 and a notch of 15% that reaches down to the foot of the north
row, the bounding box follows from the partition alone. For a partition of
area P at the best aspect, and the band and margins above, the L comes to
about 5.8 P, whatever the top holds (P = 1.463 mm2 gave 8.43 mm2 in release
1.0 with a band of 250 um). The band was that wide because every partition's
record stream and read answer ran its whole length, 774 tracks at its east
end in the top routed at commit 7270f84. With the merge trees the band needs
180 um at ``LANES`` = 3, and the L comes to 8.20 mm2.

To reach 7.0 mm2 in this arrangement, a partition must come to 1.19 mm2,
that is about 0.50 mm2 of placed cells at 62%, 28% less than today. With an
arrangement that wasted nothing on its shape, the budget would be
partitions of about 1.30 mm2 (0.58 mm2 of cells, 17% less) and 1.8 mm2 for
the top. The three attempts to close this gap, and why each fell short, are
recorded in runs/area.rst. The miss stays listed with its figure.

The 32-channel configuration
----------------------------

The configuration of ``LANES`` = 2 shrinks only the partitions. Its outline
follows from the partition's cells placed at global route, at 62%, by
``flow/size.tcl`` with the stage named (``make LANES=2 estimate``), which
writes ``flow/settings/sizes_lanes2.tcl``. The estimate was made once the
outline had settled (runs/band_trees.rst): laid out again in its own
outline, the partition's placed cells move by about 1%, so a second
estimate would move the outline by a site or two. Before the trees, with
the released band and strip as floors, the same estimate gave 7.13 mm2
(runs/derivative.rst).

Partition
---------

The partition's pins are all on its north edge. Its two code SRAMs stand on
the west and east edges, turned R90 and R270 so that their pins face the lanes
between them. Two 512x64 SRAMs side by side would make a partition at least
1,569 um wide, and a row of two wider than the outline. Signals route on Metal1
to Metal5. The grid has Metal1 rails, Metal5 straps and TopMetal1 straps, which
are also the partition's supply pins. Turned SRAMs have their Metal4 supply
bars running east to west, so Metal5 straps lie along the bars and TopMetal1
crosses them.

Top
---

The snapshot SRAMs stand in facing pairs under the notch, close to the sample
pins and the band, and the chip SRAMs in facing pairs on the south edge. Each
pair shares a channel for its pins and read registers, because every SRAM
output is registered at the SRAM's pins: 80 um for the snapshot pairs, whose
wrappers hold 64-bit registers and which the passing buffers share, and
60 um for the chip pairs. The band's last 160 um before the east column, the
column's corner beside the first snapshot pair and the core north of the
band's mouth, between the north row and the notch, are kept free of cells:
every signal between the partitions and the east block turns there, and
cells placed there (the chip generator, the register file, the TAP) added
their own nets to the crossing. These units, with the AXI slave, the
snapshot writer, the dump output, the memory test controller and the TAP, are
fenced in the east block during global placement, together with the gates
that synthesis names at the top but that only serve them. Without the fence
they moved between the band and the east block on small changes of the
netlist. The fence ends before repair, because the legalizer moves every
cell that is not a member out of a fence. The band keeps the partitions'
pipeline registers, the merge stages and the sample input. The top holds
back only a quarter of its Metal3 tracks for pin access, against half in the
partition. The south pins are spread evenly west of the chip SRAMs, on
Metal2 and Metal4 in turn. The notch's obstruction starts 0.21 um inside the notch, the least
Metal2 and Metal3 spacing, so that the sample pins on its inner edges are
clear of it while no wire fits between them and the notch. The top routes up to TopMetal1. Its
grid has TopMetal1 straps in close pairs, one up each channel between
partitions, and TopMetal2 lines that cross the partitions and join their
TopMetal1 pins. The block's only supply pins are five TopMetal2 taps per rail
on the south and west edges. TopMetal2 lines are 15 um wide at a pitch of
50 um, a VDD and a VSS line in each, and kept 10 um apart, twice what the
kit's TM2.bR asks of lines over 5 um wide. They cover 60% of the L, under
the kit's global density limit of 70%.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
can be made in the metal layers alone. They stand in clusters of two rows,
fixed before global placement.

==========================  ==========================================================
cluster                     cells
==========================  ==========================================================
general                     two ``sg13g2_sdfrbpq_1``; two each of NAND2, NOR2 and INV;
                            one each of XOR2, XNOR2, MUX2, A21OI, O21AI and BUF2
sample input (top only)     two ``sg13g2_sdfrbpq_1``; four XOR2, two XNOR2, two INV,
                            one each of NAND2, NOR2, MUX2 and BUF2
register decoder (top       two ``sg13g2_sdfrbpq_1``; four INV, three NAND2, three
only)                       NOR2, one each of MUX2 and A21OI
ties                        three or four ``sg13g2_tielo`` of the cluster's own (eight inputs a tie)
==========================  ==========================================================

The set follows from what changes take. Revision B's ECO takes six flip-flops
and 44 new cells of ten kinds, most of them AND-OR and NAND trees of the
register decoder and the interrupt logic. Revision C takes a register pair, an
exclusive-or on each Q bit of the samples and a few gates of decode. Every
two-input function is one or two cells of NAND2, NOR2 and INV, a register
with a load enable is a MUX2 and a flip-flop, and a read multiplexer or a
decode is made of AOI and OAI cells. A metal-only revision is synthesized
with these kinds alone, and a kind that the spares lack is composed of them
(revision C's record). The flip-flop is the
scan flip-flop with an asynchronous reset that every register of the design
uses. Changes to the sample path (a sign, a conjugate, a swap of I and Q) are
made of exclusive-ors, so the clusters beside the sample input trade an AOI,
an OAI and a NAND2 and NOR2 pair for three more XOR2 and an XNOR2. A
register's write enable and read multiplexer are AND-OR trees, which a
spare change builds of alternating NAND2 and NOR2 with inverters at their
inputs, so the clusters at the register decoder trade the exclusive-ors, the
OAI and the buffer for more NAND2, NOR2 and INV. With two pairs of general
clusters there, revision C's decode of its two register bits used up their
NAND2 and INV cells and took spares up to 600 um apart, and missed setup by
0.3 to 3.9 ns in the rounds of its record.

The clusters are spread over each level's logic and stand closer together
where changes land. The partition has a 3 x 4 grid over the lanes between
its SRAMs and two clusters at its pin edge, where the register file, the dump
and the band's registers are. The top has a 3 x 4 grid over the east block,
two clusters along the band and one at its west end, three pairs at the
register decoder and the interrupt registers (0.3, 0.45 and 0.6 of the east
block's height above the AXI pins, where release 2.2 placed the register
file's decoder and its interrupt registers), and two pairs at the band's
east end, where the sample input's pin registers start the broadcast, one in
the band's middle and one at its north edge. A pair right under the E1 pins
took the room beside their input buffers, where the 32-channel top then
found no place for an antenna diode, and an east block cluster in the same
pocket later did the same, so no cluster comes within 20 um of the first
free row straight in from any signal pin. The band's routes bind the top: with
ten clusters in the band the global route overflowed by 133 tracks (the flow
takes more than 50 as a floorplan to mend), with six to eight by 27 to 72
tracks, and with the seven of the list by 7 to 26 tracks in the placements
tried, so placement alone moves it by tens of tracks.

Every input of a spare is tied low through a tie of its own cluster, at most
eight inputs a tie, and no output of a spare gate is connected. The
flip-flops are clocked by ``clk``, reset by the reset that most flip-flops on
``clk`` have, and take ``scan_en``. The tree builder takes each as a sink of
the leaf beside it, and the scan stitch chains it in placement order like any
other flip-flop. A change that uses a spare flip-flop therefore keeps the
clock tree and the chains as they are. In capture a spare flip-flop loads 0.
The cells are kept from sizing, buffering and removal by every stage
(``dont_touch``), the flip-flops from the scan stitch on, except in the tree
builder, which refuses a flip-flop that is so kept, and where a chain ends
on a spare flip-flop, whose scan output would otherwise get no port buffer. The floorplan check
counts the clusters by region, and fails a spare that is not fixed or not
kept, an input that is not tied in its cluster, a gate output that is
connected, and a flip-flop whose output reaches anything but scan data pins,
for every spare that no ECO record names. Given revision C's layout with no
ECO record, it failed on every spare that revision C takes.

======================================  ==========  ==========  ==========  ==========
figure                                  partition   top         partition   top
                                        (48 ch)     (48 ch)     (32 ch)     (32 ch)
======================================  ==========  ==========  ==========  ==========
clusters                                14          25          14          25
spare cells                             252         440         252         440
spare area (um2)                        3,785       6,657       3,785       6,657
spare flip-flops                        28          50          28          50
placed utilization, with spares         59.5%                   59.3%
placed utilization, without             59.2%                   58.8%
scan chains (flip-flops, with spares)   2,311 to    788 to      1,690       788 to
                                        2,312       789                     789
======================================  ==========  ==========  ==========  ==========

These figures are those of the release 3.0 layouts (release record), which
equal the development builds of the same flow byte for byte. The outlines are those of
release 2.2 at every level, and the 32-channel L stays at 6.95 mm2.

SRAM read budget
----------------

The 512x64 read at the slow corner takes 6.75 ns from the clock in the
placed layouts, 7.09 ns with the 5% derate, so with 0.24 ns of uncertainty
0.67 ns are left for wire and the register's setup. The read register sits in
the SRAM wrapper, placed at the SRAM's pins, with nothing between. The clock
tree clocks the SRAMs ahead of their registers, which adds to the read's
margin and helps the SRAM's input hold (0.85 to 0.99 ns at the slow corner).

The window of that lead follows from the two margins. In the top routed at
commit 2aa3b3d with the kit's extraction, the snapshot SRAMs led their own
read registers by 0.32 to 0.34 ns at the slow corner and met read setup by
0.03 ns (SRAMs 0 and 2) to 0.59 ns, so 0.30 ns is the least lead. The chip
SRAMs led theirs by 0.28 to 0.29 ns, which their read paths, with 1.0 ns
and more to spare, do not need. The SRAM inputs' hold at the fast corner,
where the lead is about half the slow corner's, had 0.12 to 0.16 ns. A
window of 0.30 to 0.45 ns for the top, tried on the same commit, routed to
leads of 0.38 to 0.45 ns but left the read setup of snapshot SRAM 2 at
-0.103 ns, as its registers stood further from its pins, so the top keeps
0.30 to 0.35 ns and the partition 0.32 to 0.38 ns. With the spares the top's
tree aims at 0.325 ns and takes a tree from 0.29 ns, since its later tries
start from the tree before them and land elsewhere; the routed wires move the
lead on by 0 to 0.1 ns, and sign-off times the reads (flow settings of the
top). In the released top (the layout of commit 6c90b7e)
every SRAM leads its own read registers by 0.33 to 0.36 ns at the slow
corner, the first snapshot pair by 0.35 and 0.36 ns, and the snapshot SRAMs'
reads meet setup by 0.11 ns at the least.

Clocks
------

One tree starts at ``clk``. In the partition it reaches the lanes' clock gates
(nine per channel) and the flip-flops behind them, and the two SRAMs. At the
top it reaches the partitions' clock pins, the SRAMs, the ``aclk`` gate and the
``tck`` multiplexer. The tree reaches each partition's pin early by the
partition's own insertion delay, which its timing views give; in the
32-channel top, less 0.2 ns (flow settings of the top). Balanced to the
insertion delay alone, that top's partition registers stood 0.30 ns ahead
of its own at the slow corner once its longer clock wires were routed, and
the paths from the partitions into the top's registers took over 200 hold
cells. The 48-channel top's stood 0.24 ns ahead and cost some 20, and it
keeps the tree balanced to the insertion delay alone. Liberty's fanout limit of 8 binds the tree, so its
leaf clusters are at most 8. The skew limit of the specification is 0.8 ns per
domain in every mode.

``aclk`` is made by a clock gate on ``clk`` whose enable is a toggle
flip-flop, and is declared as a clock generated on the gate's output with the
edges 1, 2 and 5 of ``clk``. In shift the gate's test enable (``scan_en``)
opens it, so ``aclk`` runs at ``clk``; in capture it stays divided. ``tck``
comes from ``tap_tck`` through a clock multiplexer that selects ``clk`` when
``scan_mode`` is 1.

Static IR
---------

The specification's 2% per rail at 1.25 times the heavier load is 1.6% at the
measured load. It is shared out as 1.2% for the top's grid and 0.4% for the
partition's, since the drops of the two levels add.
