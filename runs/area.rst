Outline area: three attempts
============================

The L is 8.43 mm2 against the specification's 7.0 mm2 (bounding box
3,449.28 x 2,876.58 um, goal 8,235,300 um2). doc/floorplan.rst (Area
budget) derives why: four partitions of 1.463 mm2 in two rows under an
aspect of 1.2 and a 15% notch give an L of about 5.8 times the partition,
so 7.0 mm2 needs a partition of about 1.19 mm2, some 28% less placed cell
area than the 0.697 mm2 of today. Three attempts went at that gap. Each was
estimated first; figures marked (est.) come from arithmetic, not from a run.

Starting point (partition sign-off aecd990, top 7270f84):

========  ======  ==========  ==============  ==============  ================  ========
level     cells   flip-flops  placed cells    synthesized     outline (um)      L (mm2)
                              (mm2)           cells (mm2)
========  ======  ==========  ==============  ==============  ================  ========
trk_part  33,750  6,906       0.697           0.538           1,131.84 x        8.43
                                                              1,292.76
trk_top   20,299  2,875       0.351           0.256           3,449.28 x
                                                              2,876.58
========  ======  ==========  ==============  ==============  ================  ========

Attempt 1: records in the code memory's free words
--------------------------------------------------

The dump holding registers (110 bits a channel) and the snapshot record
registers (71 bits) are 2,172 flip-flops of a partition's 6,906, about
0.138 mm2 of scan flip-flops. At ``LANES`` = 3 the code memory has 256 free
words. The change considered kept the records there behind a staging buffer
sized by the worst case.

Before any RTL, the proposal and the specification's sections on channel
processing, dumps, snapshots and the dump stream went to a reviewer who had
no part in the design, to work concrete cases through them. Its findings:

=========================================  ================================================  ========
case                                       finding                                           severity
=========================================  ================================================  ========
all 12 channels of a partition reach the   534 record bits a cycle are made for four         high
epoch on a snapshot's marked sample, in    cycles; the free words take at most six
all four partitions, ``dump_ready`` high   64-bit writes in the eight cycles before
                                           the last sums are overwritten, so the
                                           staging buffer needs at least 1,644 bits
                                           (1,388 with the free words spread over both
                                           SRAMs)
memory test during tracking (bench run     the test destroys records held in the free        high
``dr6``)                                   words and blocks writes for at least 5,120
                                           cycles, while L5 channels go on dumping, so
                                           under today's specification the staging
                                           buffer must hold all 2,136 record bits
stream takes a record before it is         the previous epoch's words are sent and the       medium
written                                    new record is lost uncounted, unless each
                                           record has a written flag
bus write to words 768 to 1,023            corrupts held records; the interface would        medium
                                           have to reserve the words
``LANES`` = 4 and 5                        no free words, so the registers stay and          medium
                                           the RTL would carry two storage schemes
deferred accumulator restart               dumps no longer match the model; side sums        high
                                           that keep them exact cost 792 flip-flops
snapshot record rebuilt from a later       wrong when a rate is written after the            high
state                                      marked sample (bench run ``conflicts``)
                                           unless such writes are held off
latches for the records                    not on a chain, so a stuck record write           high
                                           cannot be tested (full scan)
=========================================  ================================================  ========

Under the specification as it stands the change saves nothing. With the
memory test forbidden during tracking, which the specification allows
today and the bench tests, it would save at most 492 flip-flops, about
0.031 mm2 of cells per partition and about 0.20 mm2 of L (est.), against
1.43 mm2 over. Even the removal of every record bit at no cost would leave
the L near 7.55 mm2 (est.). The change was not built, and the specification
keeps its records in registers.

Attempt 2: logic area of the netlists
-------------------------------------

The partition's placed cells are 29% above the synthesized ones. Of the
0.159 mm2 between them, the scan swap takes 0.100 mm2, the timing-driven
global placement's buffering 0.025 mm2, the tree 0.023 mm2 (1,400 cells),
and the repair of slew, load and Liberty's fanout limit of 8 most of the
rest. 112 synthesized nets have over eight loads with 13,945 loads in all,
among them the reset (6,903 loads) and the lane state selects (108 each),
and scan adds ``scan_en`` to every flip-flop. Their trees take about 2,300
buffers, which no setting removes. The partition holds +0.72 ns of setup at
global route, so the remaining candidates spend slack on area. Each was run
from synthesis or placement to global route at four threads on the RTL of
commit fc8b420:

=============================================  ===========  ============  ========  ========
run                                            synthesized  placed cells  setup     overflow
                                               area (um2)   at global     (ns,      (tracks)
                                                            route (um2)   slow)
=============================================  ===========  ============  ========  ========
as signed off                                  838,450      696,956       +0.720    0
placement keeps no buffering of its own        838,450      697,541       +0.674    2
repair spends slack on area                    838,450      700,407       +0.099    0
as above, area priced 0.5% for 1% of period    838,450      693,032       +0.236    2
as above, tree of buffers only                 838,450      697,840       +0.327    0
synthesis at high effort                       832,912      696,677       +0.662    7
=============================================  ===========  ============  ========  ========

The synthesized areas include the two SRAMs (300,205 um2). The best run
saves 0.6% of the partition's cells for 0.48 ns of its setup margin, about
0.004 mm2 of partition and 0.03 mm2 of L (est.), inside the spread that the
same settings show between runs. None was kept. The tool-specific settings
of these runs are not committed.

Attempt 3: floorplan of the top
-------------------------------

The floorplan was derived again from the partition (flow/size.tcl). With
two rows of two partitions, the bounding box is bound by the partition's
size, the aspect and the notch: the box that size.tcl finds for the
partition of today is the least for this arrangement, within 0.5%, and
the top's content (1.45 mm2 with halos) needs only the east column.

The band cannot narrow: the top routed at commit 7270f84 carries 774 nets
across the band 250 um west of its east end (361 on Metal3, 419 on Metal5),
and at the routing reserves of the top 200 um give 762 tracks. The top's
core margin of 20 um was cut to 10 um, which moves the partition's aspect
to 1,129.92 x 1,296.54 um and gives an L of 3,430.08 x 2,861.46 um less the
notch, 8.34 mm2. Both levels were laid out again at four and eight threads
on the RTL of commit fc8b420. The partition routed clean with +0.499 ns of
setup and 699,631 um2 of cells. The top's global route then overflowed by
90 tracks at the band's mouth (47 before, and the flow refuses more than
50), with +0.130 ns of setup. The overflow was horizontal, on edges at x = 2,059 to 2,304 um
and y = 1,310 to 1,433 um, the band's east end beside u_part1's north-east
corner, where the partitions' configuration and dump nets turn into the
east column. For 1% of L the change was not kept.

Four partitions in one row along the south edge, the band above them and
the top's SRAMs and cells between the band and the notch, were estimated
with the SRAMs packed in facing pairs: the two snapshot pairs need a top
block 1.63 mm wide, the block needs 1.64 mm2 for its SRAMs, halos and cells,
and the notch of 15% must then be shallow and wide. The best such outline
with an aspect near 1.2 came to about 8.6 mm2 (est.), and it would put
every AXI and dump pin in the channels between partitions. It was not
built.

Outcome
-------

No attempt brings the L near 7.0 mm2. The gap comes from the partitions'
cell area at 62% and the L's shape; the miss stays listed in
signoff/pending with the best figure.
