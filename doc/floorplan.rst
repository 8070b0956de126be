Floorplan and clocking
======================

The floorplan follows the data flow. Samples enter at the notch, next to the
ADCs, and are broadcast through the middle band to the four partitions. The
replay stream leaves the snapshot SRAMs in the east block and takes the same
way. The dump streams and the configuration bus run between the band and the
register file and dump output at the south end of the east block, toward the
SoC bus. The TAP and the scan ports sit at the west end of the band. The
memory test controller, whose march engines drive the eight top SRAMs, stands
in the east block beside them.

Outline
-------

The top is an L: a bounding box of aspect 1.2 with 15% notched from its
north-east corner. The partitions stand in two rows of two, ``u_part0`` and
``u_part1`` along the south edge in R0 and ``u_part2`` and ``u_part3`` along
the north edge in MX, so that every partition's pin edge faces the middle
band. The two partitions of a row are 30 um apart. The east block is the
column east of both rows below the notch, and the notch reaches down to the
foot of the north row, so the band meets the notch's west inner edge.

The sizes are derived from the synthesis areas by ``flow/size.tcl``:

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
middle band                            at least 250 um, grown until band and east
                                       block hold the top's SRAMs with halos and its
                                       cells at 62%
=====================================  ===========================================

At ``LANES`` = 3, with a band of at least 250 um (the partitions' signals
need about 650 east-west tracks there), this gives a partition of
1,131.84 x 1,292.76 um and an outline of 3,449.28 x 2,876.58 um less a notch
of 1,115.04 x 1,334.34 um: 8.43 mm2 against the specification's 7.0 mm2.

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
about 5.8 P, whatever the top holds (P = 1.463 mm2 gives 8.47 mm2 by this
rule, and the layout 8.43 mm2). The east column under the notch is then
1.7 mm2, for 1.45 mm2 of top content with halos at 62%. A band of 200 um in
place of 250 saves 0.25 mm2 of L, but the routed top needs 774 tracks across
the band at its east end (361 on Metal3, 419 on Metal5, in the top routed at
commit 7270f84), which 200 um cannot give at the routing reserves.

To reach 7.0 mm2 in this arrangement, a partition must come to 1.19 mm2,
that is about 0.50 mm2 of placed cells at 62%, 28% less than today. With an
arrangement that wasted nothing on its shape, the budget would be
partitions of about 1.30 mm2 (0.58 mm2 of cells, 17% less) and 1.8 mm2 for
the top. The three attempts to close this gap, and why each fell short, are
recorded in runs/area.rst. The miss stays listed with its figure.

Derivative at LANES = 2
-----------------------

A derivative of 32 channels (``LANES`` = 2) would shrink only the
partitions. Its outline follows from the partition's cells placed at global
route, at 62%, by ``flow/size.tcl`` with the stage named (``make LANES=2
estimate``). The east column then keeps the widths that the routed top
needed as floors: 316 um west of the snapshot SRAMs for the band's nets
that turn south, 222 um west of the chip SRAMs for the south pins, and the
band of 250 um. The strip alone holds the column at 1,115.5 um, the
released width. With the partition measured at 0.522 mm2 of placed cells
(25,792 cells), the L comes to 7.13 mm2 with a bounding box of
8,390,148 um2 (est.), over both limits, so the derivative is not built.
The estimate and what limits it are recorded in runs/derivative.rst.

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
pair shares a 60 um channel for its pins and read registers, because every
SRAM output is registered at the SRAM's pins. The band's last 160 um before
the east column and the column's corner beside the first snapshot pair are
kept free of cells: every partition's signals turn there into the east block,
and the chip generator and register file, placed there, added their own
buses to the crossing. These units, with the AXI slave, the snapshot writer,
the dump output and the memory test controller, are fenced in the east block
during global placement, together with the gates that synthesis names at the
top but that only serve them. Without the fence they moved between the band
and the east block on small changes of the netlist. The fence ends before
repair, because the legalizer moves every cell that is not a member out of a
fence. The band keeps the partitions' pipeline registers and the sample input.
Every signal between the partitions and the east block crosses the band's
east end, about 730 nets, so the top holds back only a quarter of its Metal3
tracks for pin access, against half in the partition. The south pins are
spread evenly west of the chip SRAMs. The notch's obstruction starts 0.21 um inside the notch, the least
Metal2 and Metal3 spacing, so that the sample pins on its inner edges are
clear of it while no wire fits between them and the notch. The top routes up to TopMetal1. Its
grid has TopMetal1 straps in close pairs, one up each channel between
partitions, and TopMetal2 lines that cross the partitions and join their
TopMetal1 pins. The block's only supply pins are five TopMetal2 taps per rail
on the south and west edges. TopMetal2 lines are 15 um wide at a pitch of
50 um, a VDD and a VSS line in each, and kept 10 um apart, twice what the
kit's TM2.bR asks of lines over 5 um wide. They cover 60% of the L, under
the kit's global density limit of 70%.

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
0.30 to 0.35 ns and the partition 0.32 to 0.38 ns. In the released top (the layout of commit 6c90b7e)
every SRAM leads its own read registers by 0.33 to 0.36 ns at the slow
corner, the first snapshot pair by 0.35 and 0.36 ns, and the snapshot SRAMs'
reads meet setup by 0.11 ns at the least.

Clocks
------

One tree starts at ``clk``. In the partition it reaches the lanes' clock gates
(nine per channel) and the flip-flops behind them, and the two SRAMs. At the
top it reaches the partitions' clock pins, the SRAMs, the ``aclk`` gate and the
``tck`` multiplexer. The tree reaches each partition's pin early by the
partition's own insertion delay, which its timing views give. Liberty's fanout limit of 8 binds the tree, so its leaf
clusters are at most 8. The skew limit of the specification is 0.8 ns per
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
