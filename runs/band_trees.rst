Merge trees in the band and the 32-channel outline
==================================================

The record stream and the register read return now merge in the middle
band (Specification, Dump stream and Register accesses): partitions 0 and 2
meet in a first stage beside their pins, and the second stage joins that
stream with partitions 1 and 3 beside theirs, so one stream and one read
answer run the band's east half. Before this, each partition's 66 record
nets and 34 read-answer nets ran the band's whole length. This record
covers the estimate, the net counts and the trial layouts at ``LANES`` = 2
that decided the outline, and the outline of ``LANES`` = 3 around its pinned
partition. All runs are on the RTL with the trees and at the flow's fixed
thread counts; the trials ran on the work that became commit 1976344, which
holds the fixes named below. Figures marked (est.) come from
``flow/size.tcl``'s arithmetic, not from a layout.

Net counts
----------

``make cuts`` (``flow/cut_count.tcl``) counts, on a placed top, the signal
nets with pins on both sides of a vertical line across the band (every 10 um
from the west edge to the band's mouth), and the nets with a pin in the band
or a partition and pins above and below a horizontal line down the east
column. The released top of ``LANES`` = 3, counted the same way on its
placement, had 803 nets across its 250 um band and 745 down its 316 um strip,
which sets the room a net takes: 0.32 um of band and 0.424 um of strip.

==============================================  =========  ===========  =============
placement                                       band (um)  widest cut   column cut
==============================================  =========  ===========  =============
release 1.0 top, ``LANES`` = 3, star wiring     250        803          745
trees, ``LANES`` = 2, synthesis outline         238        498          445
trees, ``LANES`` = 2, column too small (A)      147        762          417
trees, ``LANES`` = 2, pocket kept free (D)      151        618          480
trees, ``LANES`` = 3, released outline          246        541          426
==============================================  =========  ===========  =============

The count moves with the placement. Where the east column could not hold its
units, they spread into the band and their own buses crossed it (A). The
widest cut lies between the east partitions, where the west partitions'
broadcast registers (samples, chip data, register writes) still run beside
the east ones; the trees took out about 300 nets, as the plan reckoned. The
band of ``LANES`` = 2 is sized from the 618 nets of placement D, the
largest count on an outline near the final one: 200 um.

Trials at ``LANES`` = 2
-----------------------

Each trial laid the 32-channel partition out again in the estimated outline
(to its views) and the top to global route, whose stage refuses more than
50 tracks over or setup below -0.1 ns.

=====  ===================================  ========  ==========  ==========  ==========
trial  outline change                       L (est.)  overflow    setup (ns)  hold (ns)
=====  ===================================  ========  ==========  ==========  ==========
A      south pins on two layers (111 um),    6.60     placed      n/a         n/a
       band counted as room                           only
B      east units in the column alone        6.81     664         -0.720      +0.108
C      south pin span at 1.16 um a pin       6.89     639         +0.072      +0.060
D      pocket north of the mouth kept free   6.89     4,066       +0.082      +0.028
E      band from 618 nets, TAP in the        6.95     19          -0.128      +0.104
       east block
F      snapshot pairs' channel 80 um         6.95     1           +0.712      +0.053
=====  ===================================  ========  ==========  ==========  ==========

A. The east column held its units at 77.7% of the free rows, so they spilled
   into the band (132 cells of the chip generator, 65 of the output stage)
   and the widest cut rose from 498 to 762 nets. The column must hold the
   east units alone, at 62%.
B. 664 tracks over, 378 of them on vertical edges just above the south pins,
   where the pins' routes meet the strip's on every layer: pins on Metal2 and
   Metal4 in turn do not halve the span, which keeps the 1.16 um a pin that
   routed. The setup miss was the AES, packed into the 80 um between the SRAM
   groups.
C. 639 tracks over on vertical edges at x 2,000 to 2,140 um, y 1,340 to
   1,420 um: the core reaches north of the band's mouth between the north
   row and the notch (140 um wide here, 20 um in the released top), and the
   TAP (245 cells), band registers and the sample input stood there.
D. With that pocket kept free, those cells moved into the band and it
   overflowed along x 1,200 to 1,600 um (Metal3 and Metal5); the widest cut
   was 618.
E. The TAP is held in the east block beside the memory test, and the band
   is sized from 618 nets. 19 tracks over; setup -0.128 ns on read registers
   of a snapshot SRAM that the placer put 270 um from its pins, beyond the
   SRAM's far edge: the pair's 60 um channel held 1,130 cells, three quarters
   of its free rows, wrappers and passing buffers alike. Routed on, the miss
   stayed (-0.042 ns after the ECO).
F. An 80 um channel for the snapshot pairs (the chip pairs keep 60 um). The
   global route then had 1 track over and +0.712 ns; detailed routing left no
   marker, and the finished top has +0.628 ns setup and +0.081 ns hold at
   the router's extraction.

The outline of trial F is the configuration's (``flow/settings/sizes_lanes2.tcl``)::

    # L: 3.131 x 2.612 mm less a notch of 1.000 x 1.225 mm (15.0%), 6.95 mm2 (-0.05 mm2 against 7.0)
    # band 200 um: widest cut 618 nets (floor 200 um); column cut 480 nets; 191 south pins
    # trk_part: 0.518 mm2 of cells placed at groute, outline 980.64 x 1186.92 um (1.164 mm2)
    # east column 1098.72 x 1341.90 um: strip 299.2 um (floor 204), south pin span 220.4 um (floor 222), 29.0 um between the SRAM groups
    # bounding box 8176960 um2 (goal 8235300), aspect 1.199

It meets the plan's gate: an L within 7.0 mm2, a box within 8,235,300 um2,
an aspect of 1.2 and a notch of 15%, with the global route 1 track over and
setup met. The 32-channel configuration was therefore built in full, both
levels to GDS; its sign-off runs are recorded in runs/release.rst (Release
2.0). Its routed top is drawn in
runs/trk_top_lanes2_routed.png and its partition in
runs/trk_part_lanes2_routed.png (``flow/image.tcl``, reduced).

``LANES`` = 3
-------------

The partition keeps its released outline (1,131.84 x 1,292.76 um), and the
L is the narrowest that holds it with the band of 180 um that 541 nets need,
the notch's share and the column's floors::

    # L: 3.434 x 2.809 mm less a notch of 1.084 x 1.334 mm (15.0%), 8.20 mm2 (+1.20 mm2 against 7.0)
    # band 180 um: widest cut 541 nets (floor 180 um); column cut 426 nets; 191 south pins
    # east column 1099.68 x 1428.84 um: strip 300.2 um (floor 181), south pin span 221.4 um (floor 222), 115.9 um between the SRAM groups
    # bounding box 9644302 um2 (goal 8235300), aspect 1.223

The L is 0.23 mm2 smaller than release 1.1's and still over the 7.0 mm2 and
the box goal, which stay listed for this configuration. The partition
rebuilt byte for byte (DEF 53faf2a2, GDS 46fdca14) after each flow change
of this record.
