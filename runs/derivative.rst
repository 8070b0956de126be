Derivative at LANES = 2: outline estimate
=========================================

A derivative of 32 channels (``LANES`` = 2) was estimated before any
layout of its top, to see whether it fits the specification's 7.0 mm2 L.
Its partition was synthesized and laid out to global route at
``LANES`` = 2 (``make LANES=2 flow-trk_part STAGE=groute``) in an outline
sized from its synthesis, on the RTL of release 1.0 and the flow of commit a8372fc. ``make LANES=2
estimate`` (``flow/size.tcl`` with the stage named) then derived the
partition's outline from the cells placed at global route at 62%, and the
L from it, with the east column held at the routing floors that the routed
top needed. Figures marked (est.) come from that arithmetic, not from a
layout.

Partition
---------

Cell counts leave out fill cells; the partition has no tap or decap cells.

==============================  =====================  =====================
figure                          ``LANES`` = 3          ``LANES`` = 2
                                (released)
==============================  =====================  =====================
cells, synthesized              27,696                 20,502
flip-flops, synthesized         6,906                  5,042
cells, placed (placement)       n/a                    23,881
cells, placed (global route)    33,750                 25,792
placed cell area (global        0.697 mm2              0.522 mm2
route)
setup at global route (slow)    +0.720 ns              +0.591 ns
overflow at global route        0 tracks               4 tracks
outline at 62%                  1,131.84 x 1,292.76    993.12 x 1,179.36 um,
                                um, 1.463 mm2          1.171 mm2 (est.)
==============================  =====================  =====================

The placed partition is drawn in runs/trk_part_lanes2_placed.png
(``flow/image.tcl`` on the placed DEF, reduced to 300 pixels wide).

The synthesized counts exclude the two SRAMs. The clock tree and repair
added 6.4% to the placed cell area between placement and global route
(0.490 to 0.522 mm2), against 4.3% at ``LANES`` = 3. The plan's 24,300
placed cells and 1.15 mm2 were 6% and 2% under these figures.

Outline
-------

The floors of the east column are those of the routed top (runs/area.rst,
runs/top_route.rst): a strip of 316 um west of the snapshot SRAMs where
about 770 of the band's nets turn south, a span of 222 um for the 191 south
pins west of the chip SRAMs (150 um overflowed Metal2), and a band of
250 um (its mouth overflowed by 47 tracks at 250 um and by 90 at 1% less).
With the snapshot SRAMs 784.48 um wide and a halo of 15 um, the strip
alone holds the column at 1,115.5 um, the width of the released column.

=============================  ==================  ==================  ==================
figure                         floors kept,        floors kept,        floors dropped
                               aspect 1.2          aspect 1.25         (est.)
                               (est.)              (est.)
=============================  ==================  ==================  ==================
partition outline (um)         993.12 x 1,179.36   1,020.00 x          1,013.76 x
                                                   1,145.34            1,152.90
east column (um)               1,114.08 x          1,114.56 x          1,015.20 x
                               1,383.48            1,353.24            1,357.02
strip west of snapshot SRAMs   314.6 um            315.1 um            215.7 um
south pin span                 235.8 um            236.3 um            136.9 um
between the SRAM groups        110.6 um            80.3 um             84.1 um
bounding box (um)              3,170.88 x          3,225.12 x          3,113.28 x
                               2,646.00            2,581.74            2,596.86
bounding box (um2)             8,390,148           8,326,421           8,084,752
notch                          15.0%               15.0%               15.0%
aspect                         1.198               1.249               1.199
L                              7.13 mm2            7.08 mm2            6.87 mm2
=============================  ==================  ==================  ==================

The first column is the estimate; the other two show what moves it. The
strip comes out 1.4 um under its floor only through rounding to the site
grid. With the floors kept, the L is 7.13 mm2 and its bounding box
8,390,148 um2, over the 7.0 mm2 and the 8,235,300 um2 of the
specification. An aspect of 1.25 still misses both. Only the floors'
removal brings the L within 7.0 mm2, and that outline has a third less
strip and 40% less pin span than the routed top needed.

Of the 0.13 mm2 over, the partition is the cause: with the floors kept,
placed cells 4% smaller (0.501 mm2 at global route, a partition of
1.136 mm2) give 6.97 mm2. The tree and repair alone add 6.4%, and the
partition's cells are at the least that runs/area.rst found for this
function (attempt 2).

A repacked SRAM stack was considered in place of the floors, in arithmetic
only. The top's SRAMs with their shared pin channels and halos take
1.06 mm2 however they are turned: the snapshot pairs 814 x 945 um (or
945 x 814 turned), the chip pairs side by side 878 x 328 um (or 655 x
447 turned). The column of the estimate is 1.54 mm2, so it keeps 0.48 mm2
for the top's fenced units against 0.62 mm2 in the released top. With
the top's logic at the band's mouth and the SRAMs south of it, which would
spare the strip, the south pins' nets must pass the SRAMs in a strip of
their own of at least 222 um. The chip pairs side by side (878 um) then
need a column of 1,115 um again; turned and side by side, the stack needs
1,392 um of height in a column of 1,383 um; and with the snapshot pairs
turned as well, 945 um of width beside the pin strip, a column of
1,182 um. No stack was found that keeps the column under 1,115 um and the
floors' purpose, so none replaces them. No such floorplan was laid out or
routed.

Outcome
-------

No floorplan that keeps the floors is estimated within 7.0 mm2 with its
bounding box within 8,235,300 um2 at an aspect of about 1.2 and a notch of
about 15%. The best estimate is an L of 7.13 mm2 with a bounding box of
8,390,148 um2, limited by the released column width that the band's nets
need and by the partition's placed cells. The derivative was therefore not
built: its top was not laid out, and neither level was signed off at
``LANES`` = 2. The released configuration at ``LANES`` = 3 is unchanged.
The partition's layout at ``LANES`` = 2 and ``flow/settings/sizes_lanes2.tcl``
(its synthesis outline) remain so that the estimate can be made again.
