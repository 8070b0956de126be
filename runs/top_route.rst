Global route of the top
=======================

The top's global-route stage refuses a layout with more than 5 tracks over the
capacity that detailed routing can fill, setup below -0.1 ns or hold below
-0.02 ns. Two attempts have failed that gate so far.

=============================  ===============  ================
figure                         band of 143 um   band of 250 um
=============================  ===============  ================
tracks over adjusted capacity  13,379           923
markers, horizontal/vertical   3,946 / 163      361 / 90
where                          the whole band   the band's mouth into the east column
setup, func slow (ns)          -0.009           -0.829
hold, fast (ns)                +0.044           +0.070
hold cells                     1.01%            1.04%
=============================  ===============  ================

With a band of 143 um, all markers lay in the band between the partition rows:
at x = 1,780 um the horizontal usage was 571 tracks against 390. Every
partition's pins face the band, and their signals run east in it to the east
block on Metal3 and Metal5, about 650 tracks where the layers give some 3.2
tracks a micrometre after the routing reserves. The band now starts at 250 um
in the size derivation, and the L grows accordingly.

With the band at 250 um the congestion moved to the band's mouth into the east
column (x 2,100 to 2,400 um, y 1,100 to 1,550 um), beside the snapshot SRAMs,
where every partition's signals turn into the east block. The setup miss was a
scan path from the lockup latch on the ``aclk`` branch into the TAP's first
instruction flop, which no constraint bounded between ``aclk`` and ``tck``; the
bound of the other TAP crossings now covers it (commit 46b8e69). The partition
routed on the same run: setup +0.64 ns at slow, hold +0.06 ns at fast, no
router marker.

The mouth's congestion is open at this record.
