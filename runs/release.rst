Release 2.1
===========

Release 2.1 is commit 4714488. It changes no RTL, constraint or layout
script: the capture check runs every capture procedure of the STIL file, the
three survivors that had not been analysed are worked through, and the
specification's Memory test states the results of accesses made during a
test. Release 2.0's commit dcaf652 fails ``make check`` (its unit step, see
Release 2.0 below), and 2.1 supersedes it.

Landing check
-------------

``.ci/run`` ran whole on a clean clone of commit 4714488 beside the
workspace, with the empty home folder and new build folder under /var/cache
that it makes itself, and passed: 21 passed, 0 failed, in 1,835 s (exit 0).
It shared the machine with the release builds below.

===========================  =====  ===========================  =====  ===========================  =====
step                         s      step                         s      step                         s
===========================  =====  ===========================  =====  ===========================  =====
lint                         5      flow-trk_part                225    equivalence-trk_top          8
model                        12     flow-trk_top                 171    fourstate                    2
unit                         259    check-floorplan              2      check-skew-trk_part          22
test-scripts                 11     check-chains                 10     check-skew-trk_top           118
lanes                        164    early-trk_part               45     check-hold-buffers-trk_part  3
function-trk_part            208    early-trk_top                27     check-hold-buffers-trk_top   2
function-trk_top             479    equivalence-trk_part         22     handoff                      36
===========================  =====  ===========================  =====  ===========================  =====

Its layouts of the 48-channel configuration equal release 2.0's (DEF
53faf2a2 and GDS 46fdca14 of the partition, DEF d57c998e and GDS de42edcb of
the top).

Release runs
------------

The project was cloned at commit 4714488 into an empty folder beside the
workspace, so that the lock check applied, with an empty build folder. Both
configurations' layouts and hand-off views were made there (``make
flow-trk_part flow-trk_top handoff``, and the same with ``LANES=2``, on
their own cores), then both configurations' own checks side by side, and then
``make SIGNOFF_OPTIONS=--release signoff`` ran once for each configuration in
turn, the 32-channel one first. Every layout equals release 2.0's, DEF and
GDS of every level byte for byte:

==============  ===================  ===================
level           48 channels          32 channels
==============  ===================  ===================
partition       DEF 53faf2a2,        DEF 5ffd8e37,
                GDS 46fdca14         GDS d36af33c
top             DEF d57c998e,        DEF 83ddaef2,
                GDS de42edcb         GDS 931d42f2
==============  ===================  ===================

==========  ======================================  ======================================
level       48 channels (``LANES`` = 3)             32 channels (``LANES`` = 2)
==========  ======================================  ======================================
trk_part    SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 30 checks
trk_top     SIGNOFF FAIL, 31 checks pass, goals     SIGNOFF PASS, 32 checks
            fail (nothing may be open in a
            release)
==========  ======================================  ======================================

The verdicts are release 2.0's. The 32-channel configuration is signed off
at both levels, within the specification's L (6.95 mm2, bounding box
8,176,960 um2 against the goal of 8,235,300 um2). The 48-channel partition
is signed off; its top passes every check but the outline goal
(9,644,302 um2 against 8,235,300 um2, the box of the 8.20 mm2 L), the one
item of signoff/pending that the sign-off command judges there, and a
release allows nothing open, so its release run fails on it. The 48-channel
run took 1,946 s::

    trk_part-lanes3, make SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      22 of 22 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  lvs          10 of 10 items passed, 577 s
    PASS  drc          3 of 3 items passed, 607 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes3: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    trk_top-lanes3, make SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 268 s
    PASS  lvs          12 of 12 items passed, 725 s
    PASS  drc          3 of 3 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 9.6443e+06 (at most 8.2353e+06)
    PASS  faults       1 of 1 items passed, 109 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top-lanes3 (not signed off): 31 passed; failed: goals;
    not applicable: frozen, rebuilt

The 32-channel run, with its own checks up to date from the run before it,
took 1,394 s::

    trk_part-lanes2, make LANES=2 SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      22 of 22 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  drc          3 of 3 items passed, 431 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes2: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    trk_top-lanes2, make LANES=2 SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  lvs          12 of 12 items passed, 570 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 88 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top-lanes2: 32 passed; not applicable: frozen, rebuilt

The record check passed at every level and size that ran it: the figures
equal the rows of runs/signoff.csv that release 2.0's layouts wrote. At the
default seed the mutant check gave, on each configuration's own build, 28 of
30 and 19 of 20 at the partition and 26 of 30 and 19 of 20 at the top, the
figures of release 2.0; the whole excerpts are in runs/signoff_2_1.rst.

Own checks
----------

Every own check passed in both configurations on the release clone's
layouts, with the figures of release 2.0 (floorplan, chains, scan shift,
equivalence, four-state, skew per domain, hold cells, flat timing at every
corner and mode, static IR, TopMetal2 spacing; Release 2.0 below gives
them). The capture check now runs every procedure:

========  =====  =======================  ======  =============  ======  ========  =======
level     size   procedure                pulses  bits compared  masked  changed   outputs
========  =====  =======================  ======  =============  ======  ========  =======
trk_part  48     ``capture``              1       13,556         256     506       236
trk_part  48     ``launch_capture``       2       13,555         257     950       236
trk_top   48     ``capture``              1       59,614         1,792   3,962     252
trk_top   48     ``launch_capture``       2       59,319         2,087   4,790     252
trk_top   48     ``launch_capture_aclk``  3       59,178         2,228   6,333     252
trk_part  32     ``capture``              1       9,828          256     399       236
trk_part  32     ``launch_capture``       2       9,827          257     956       236
trk_top   32     ``capture``              1       44,702         1,792   3,552     252
trk_top   32     ``launch_capture``       2       44,441         2,053   4,472     252
trk_top   32     ``launch_capture_aclk``  3       44,337         2,157   5,431     252
========  =====  =======================  ======  =============  ======  ========  =======

No unloaded bit and no strobed output was wrong, and every output had an
expected value; these are the figures of the workspace runs in Scan chains
(Capture simulation). The top runs took 698 s and 442 s, the partition runs
16 s and 6 s. ``aclk`` registers changed, of 95, at pulses 1, 2 and 3 of
``launch_capture_aclk``: 4, 0 and 2 (48 channels) and 3, 0 and 2 (32) with
``aclk_phase`` loaded 1, and 0, 3 and 0 at both sizes with it loaded 0. The
wrong inputs failed as required:

===============================  =================================  =================================
wrong input                      48 channels                        32 channels
===============================  =================================  =================================
``late_scan_en``                 6,623 of 13,556 bits wrong         4,819 of 9,828 bits wrong
``reset_in_capture``             6,564 bits, 115 outputs wrong      4,699 bits, 113 outputs wrong
``launch_second_pulse_dropped``  480 of 13,555 bits wrong           372 of 9,827 bits wrong
``launch_late_scan_en``          6,609 of 13,555 bits wrong         4,789 of 9,827 bits wrong
``wrong_expected_output``        1 of 236 outputs wrong             1 of 236 outputs wrong
``sram_note_short``              2 unlisted unknown cells           2 unlisted unknown cells
``aclk_phase_inverted`` (top)    2 holding pulses with changes,     3 holding pulses with changes,
                                 3 ``aclk`` pulses without          3 ``aclk`` pulses without
===============================  =================================  =================================

Release note
------------

Release 2.1 supersedes release 2.0 (commit dcaf652). On that commit ``make
check`` fails because the top's unit bench cannot be built, its file list
lacking the two merge stages that commit d4af6ed adds (Release 2.0 below).
Release 2.0 brought the merge trees of the band and the 32-channel
configuration. The landing check and the release runs were made on commit
4714488, the latter from a clean checkout beside the workspace with an empty
build folder, by ``make SIGNOFF_OPTIONS=--release signoff`` once for each
configuration. No RTL, constraint or layout script changed, and every layout
is release 2.0's byte for byte.

============================  ========================================  ========================================
figure                        48 channels                               32 channels
============================  ========================================  ========================================
``LANES``, channels           3, 48                                     2, 32
cells, synthesized            126,158 (4 x 27,696 + 15,374)             97,382 (4 x 20,502 + 15,374)
cells, placed (final layout)  156,039 (4 x 33,750 + 21,039)             122,364 (4 x 25,345 + 20,984)
flip-flops                    6,906 per partition, 3,087 at the top     5,042 per partition, 3,087 at the top
L                             8.20 mm2                                  6.95 mm2
bounding box                  9,644,302 um2 (3,433.92 x 2,808.54 um)    8,176,960 um2 (3,130.56 x 2,611.98 um)
aspect, notch                 1.223, 15.0%                              1.199, 15.0%
partition                     signed off: SIGNOFF PASS, 30 checks,      signed off: SIGNOFF PASS, 30 checks,
                              release run                               release run
top                           not signed off: SIGNOFF FAIL in the       signed off: SIGNOFF PASS, 32 checks,
                              release run, 31 checks pass, the outline  release run
                              goal fails
============================  ========================================  ========================================

The 32-channel configuration is signed off at both levels in the release
run, with the lock, record, levels and planted merge-tree fault checks
passing. It lies within the specification's outline, with an L of 6.95 mm2
and a bounding box of 8,176,960 um2 against 7.0 mm2 and 8,235,300 um2.

The 48-channel partition is signed off, and its layout is release 1.0's byte
for byte (DEF 53faf2a2, GDS 46fdca14). The 48-channel top is not signed off.
Every check passes except the outline goal, because its L is 8.20 mm2 and
its box 9,644,302 um2, although the narrower band of the merge trees saved
0.23 mm2 of the L. Both are listed in signoff/pending for that
configuration, and a release allows nothing open, so its release run fails
on the goal.

Every project check passes on both configurations' layouts, the capture
check among them. It finds every procedure and pulse right, with no unloaded
bit and no strobed output wrong, and each of its seven wrong inputs fails
it.

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The capture check (``make check-capture``, also run by ``make signoff``)
  runs every capture procedure of the STIL file, every pulse, on both
  levels' final netlists at both sizes. The procedures are ``capture`` and
  ``launch_capture`` and, at the top, ``launch_capture_aclk``. Its reference
  pulses each procedure as the specification gives it, with every SRAM
  output unknown, masks what that leaves unknown, and compares every strobed
  output as well. After one pulse the unknown cells must be among those that
  the STIL lists. At the top the ``aclk`` registers must hold at the pulses
  that ``aclk`` skips and change at each one that ``launch_capture_aclk``
  gives it. Seven wrong inputs must each fail the check (Scan chains,
  Capture simulation). No procedure and no netlist was found wrong.

* The three mutant survivors that had not been analysed are worked through
  in Verification (Survivors worked through). They are ``settled`` in chip
  SRAM 1's handover and, in the ``--seed 2`` draw, a code memory bus issue
  outside the wait state and a read enable held with chip SRAM 3's writes.
  Each reaches a port only through an SRAM access made during a memory test,
  whose result the specification leaves undefined, so they stay survivors.
  The specification's Memory test section now says so precisely.

* Malformed tables in four documents were mended.

Targets and results
~~~~~~~~~~~~~~~~~~~

The sign-off figures come from the release runs on commit 4714488 (excerpts
in runs/signoff_2_1.rst), whose record check found them equal to the rows of
runs/signoff.csv that release 2.0's identical layouts wrote. The project's
own checks' figures come from the same runs' layouts. Sign-off figures are
the sign-off command's, with its own extraction, at the slow corner (1.08 V,
125 C) for setup and the fast corner (1.32 V, -40 C) for hold, with 5%
derates and 240 ps and 50 ps of uncertainty. Power and IR figures rest on
typical-corner models and are estimates.

================================  ======================  ====================================  ================================
target                            limit                   48 channels (``LANES`` = 3)           32 channels (``LANES`` = 2)
================================  ======================  ====================================  ================================
cells, all levels                 about 131,000           126,158 synthesized, 156,039 placed   97,382 synthesized, 122,364
                                                                                                placed
``LANES`` (2 to 5)                nearest 131,000 cells   3, as counted at the first synthesis  2, a configuration within the L
                                                          (runs/sizing.rst)
flip-flops                        8,700 per partition     6,906 per partition, 3,087 at the     5,042 per partition, 3,087 at
                                                          top                                   the top
L area with SRAMs                 7.0 mm2                 8.20 mm2 (missed, listed)             6.95 mm2
top bounding box (goal)           8,235,300 um2           9,644,302 um2 (missed, listed)        8,176,960 um2
outline aspect, notch             about 1.2, about 15%    1.223, 15.0%                          1.199, 15.0%
partition outline                                         1,131.84 x 1,292.76 um, as released   980.64 x 1,186.92 um
partition utilization             62%                     61.7% of the core less SRAMs          61.5%
partition sign-off                SIGNOFF PASS            SIGNOFF PASS, 30 checks (release      SIGNOFF PASS, 30 checks (release
                                                          run)                                  run)
partition setup / hold            0 ns                    +0.573 / +0.043 ns                    +0.512 / +0.041 ns
partition skew, slew, port skew   0.8 ns, 150 ps          0.134 ns, 62 ps, 0.069 ns             0.124 ns, 67 ps, 0.086 ns
partition coverage, mutants       90%, 85% / 70%          99.7% / 99.1%, 93% / 95%              99.7% / 99.1%, 93% / 95%
top sign-off                      SIGNOFF PASS            SIGNOFF FAIL (release run), 31        SIGNOFF PASS, 32 checks (release
                                                          checks pass, the outline goal fails   run)
                                                          (listed)
top setup / hold                  0 ns                    +0.331 / +0.116 ns                    +0.699 / +0.091 ns
top skew, slew, port skew         0.8 ns, 150 ps          0.245 ns, 57 ps, 0.146 ns             0.188 ns, 59 ps, 0.107 ns
top coverage, mutants             90%, 85% / 70%          99.9% / 99.6%, 87% / 95%              99.9% / 99.6%, 87% / 95%
top power, static IR              1.2%                    165 mW, 0.70% at the workload         129 mW, 0.50% at the workload
                                                          (estimates)                           (estimates)
top DRC, LVS, antennas, router    clean                   clean                                 clean
replay pass interval              8,192 cycles            8,192                                 8,192
memory test, 16 SRAMs             40,000 cycles           11,615 (``mbist``), from the PDL      the same
                                                          10,812 in two groups and 5,375 all
                                                          at once, on RTL and both final
                                                          netlists
testbench runs                    all pass, at most 12    12 of 12 on RTL and on both levels'   12 of 12
                                                          final netlists
flat timing, whole hierarchy      0 ns                    +0.200 / +0.052 ns, every corner and  +0.566 / +0.042 ns
                                                          mode
skew per domain, levels flat      0.8 ns                  0.470 ns slow, 0.196 ns fast          0.427 ns slow, 0.157 ns fast
static IR, shift and memory test  0.4% partition, 1.2%    top 0.45% shift, 0.93% and 0.84% for  top 0.32% shift, 0.80% and 0.72%
                                  top                     the memory test groups, partition     for the groups, partition 0.02%
                                                          0.03% and 0.21% (estimates)           and 0.21% (estimates)
hold buffers                      under 2% of cell area   0.35% partition, 1.33% top            0.56% partition, 0.91% top
chains                            16, within 2%, at most  3 x 2,302 per partition, 4 x 771 to   3 x 1,680 to 1,681 per
                                  3,000                   772 at the top, 2 lockups             partition, the same top
scan shift, final netlists        every chain             3 and 16 chains                       3 and 16 chains
scan capture, final netlists      every procedure and     partition 2 procedures, 27,111 bits   partition 19,655 bits (513
                                  pulse, every unloaded   equal (513 masked), 472 output        masked), 472 strobes, top
                                  bit and strobed output  strobes equal, top 3 procedures,      133,480 bits (6,002 masked), 756
                                                          178,111 bits (6,107 masked), 756      strobes
                                                          strobes
equivalence, four-state           proved                  both levels proved equal to their     the same
                                                          RTL, four-state runs pass
TopMetal2 spacing (TM2.bR)        5 um                    10 um                                 10 um
================================  ======================  ====================================  ================================

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 2aa3b3d. It changed after the freeze once, for
the merge trees of the band (commit d12926d), as the design review asked
(Design review, BT-1 to BT-3). The partition's RTL is unchanged except for
the define that selects the 32-channel configuration. At release 2.1 an
RTL change needed a reason from a report, a review or a failing test.

Release 2.0
===========

Release 2.0 is commit dcaf652. It builds two configurations: 48 channels
(``LANES`` = 3, the default) and 32 channels (``LANES`` = 2). The project was
cloned at commit 11f3617 into an empty folder beside the workspace, so that
the lock check applied, with an empty build folder, and moved to dcaf652,
which changes only records and documents, before the sign-off runs. In that
checkout both configurations' layouts, hand-off views and own checks were
made side by side on their own cores (``make flow-trk_part flow-trk_top
handoff own-checks``, and the same with ``LANES=2``), and then ``make
SIGNOFF_OPTIONS=--release signoff`` ran once for each configuration in turn,
the 32-channel one first: its own checks again, then ``signoff run
--release`` of the partition and of the top. The layouts equal the
workspace's, DEF and GDS of every level byte for byte:

==============  ===================  ===================
level           48 channels          32 channels
==============  ===================  ===================
partition       DEF 53faf2a2,        DEF 5ffd8e37,
                GDS 46fdca14         GDS d36af33c
top             DEF d57c998e,        DEF 83ddaef2,
                GDS de42edcb         GDS 931d42f2
==============  ===================  ===================

The 48-channel partition's layout is release 1.0's, byte for byte.

Verdicts
--------

==========  ======================================  ======================================
level       48 channels (``LANES`` = 3)             32 channels (``LANES`` = 2)
==========  ======================================  ======================================
trk_part    SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 30 checks
trk_top     SIGNOFF FAIL, 31 checks pass, goals     SIGNOFF PASS, 32 checks
            fail (nothing may be open in a
            release)
==========  ======================================  ======================================

The 32-channel configuration is signed off at both levels, within the
specification's L (6.95 mm2, bounding box 8,176,960 um2 against the goal of
8,235,300 um2). Lock, record, levels and the planted fault of the merge tree
passed with the rest::

    trk_part-lanes2, make LANES=2 SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      22 of 22 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  lvs          10 of 10 items passed, 396 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes2: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    trk_top-lanes2, make LANES=2 SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 224 s
    PASS  drc          3 of 3 items passed, 604 s
    PASS  lvs          12 of 12 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 97 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top-lanes2: 32 passed; not applicable: frozen, rebuilt

The 48-channel partition is signed off. Its top passes every check but the
outline goal, the one item of signoff/pending that the sign-off command
judges there, and a release allows nothing open, so its release run fails
on it::

    trk_part-lanes3, make SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      22 of 22 items passed, 391 s
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  lvs          10 of 10 items passed, 558 s
    PASS  drc          3 of 3 items passed, 600 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes3: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    trk_top-lanes3, make SIGNOFF_OPTIONS=--release signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 257 s
    PASS  drc          3 of 3 items passed, 668 s
    PASS  lvs          12 of 12 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 9.6443e+06 (at most 8.2353e+06)
    PASS  faults       1 of 1 items passed, 97 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top-lanes3 (not signed off): 31 passed; failed: goals;
    not applicable: frozen, rebuilt

The record check passed at every level and size: the release runs gave the
figures of the workspace runs in runs/signoff.csv. The kit's extra DRC rules
are not run for a release of over 10,000 cells, and density was not checked
by the DRC check, as the runs noted. The 32-channel run took 30 minutes and
the 48-channel one 36, after the layouts and own checks (about 30 minutes
side by side).

Own checks
----------

All passed in both configurations, on the layouts just built:

=====================  ======================================  ======================================
check                  48 channels                             32 channels
=====================  ======================================  ======================================
floorplan              both levels pass; aspect 1.223,         both levels pass; aspect 1.199,
                       L 8.20 mm2 (noted)                      L 6.95 mm2
chains                 3 x 2,302 per partition, 4 x 771 to     3 x 1,680 to 1,681 per partition,
                       772 at the top, 2 lockups               the same top
scan shift             3 and 16 chains of the final netlists   3 and 16 chains
scan capture           13,556 and 59,614 bits equal (256 and   9,828 and 44,702 bits equal (256 and
                       1,792 masked); two faulty procedures    1,792 masked); the same faults fail
                       fail every partition chain
equivalence            both levels proved equal to their RTL   the same
four-state             RTL and netlists of both levels pass    the same
skew, flat             clk 0.470 ns slow, 0.196 ns fast        0.427 ns slow, 0.157 ns fast
hold cells             0.35% partition, 1.33% top              0.56% partition, 0.91% top
flat timing            +0.200 / +0.052 ns, every corner and    +0.566 / +0.042 ns
                       mode
static IR (estimates)  top 0.45% shift, 0.93% and 0.84% for    top 0.32%, 0.80% and 0.72%;
                       the memory test groups; partition       partition 0.02% and 0.21%
                       0.03% and 0.21%
TopMetal2 spacing      no violation of 5 um                    no violation
=====================  ======================================  ======================================

A dry run of the landing check's steps on another clean clone, with an
empty home folder, then found the top's unit bench unable to build on the
release commit: its file list lacked the two merge stages. Commit d4af6ed adds
them, and ``make unit`` passes 25 of 25; no layout, view or sign-off input
changes. The other steps of that dry run (lint, model, script tests,
``lanes`` in 172 s, the function groups of the partition in 197 s and of the
top in 435 s, early sign-off and the chain check) passed; the flows, views
and own checks are those of the release runs above.

Release 1.1 (commit 8b0940b) is rebuilt from its own commit, as recorded
below; it holds the star-wired band and the 48-channel configuration alone.

Release 1.1
===========

Release 1.1 is commit 8b0940b. It was cloned into an empty folder beside the
project's workspace, so that the lock check applied, with an empty build
folder, and ``make SIGNOFF_OPTIONS=--release signoff`` was run there once
(40 minutes). It built both levels from synthesis to GDS and their hand-off
views, ran the project's own checks, and then the whole sign-off of the
partition and of the top with the release bars (``signoff run --release``).
The layouts equal those of release 1.0, DEF and GDS of both levels byte for
byte (partition DEF 53faf2a2, GDS 46fdca14; top DEF 5c80a497, GDS
996563ce), so the figures equal those of runs/signoff.csv, which the record
check confirmed at both levels. In the same checkout, ``make LANES=2
estimate`` laid the derivative's partition out to global route and gave the
estimate of runs/derivative.rst again, figure for figure (L 7.13 mm2,
bounding box 8,390,148 um2). A run of ``.ci/run`` on another clean clone
of 8b0940b, with an empty home folder, passed its 21 steps in 1,751 s and
streamed the same GDS of both levels.

Verdicts
--------

==========  ==========================  ======================================  ===================
level       configuration               ``signoff run --release``               derivative
                                                                                (``LANES`` = 2)
==========  ==========================  ======================================  ===================
trk_part    ``LANES`` = 3, 48 channels  SIGNOFF PASS, 30 checks                 not built
trk_top     ``LANES`` = 3, 48 channels  SIGNOFF FAIL, 30 checks pass, goals     not built
                                        fail (nothing may be open in a
                                        release)
==========  ==========================  ======================================  ===================

The partition is signed off and released. The top is not: its bounding box
misses the outline goal, the one item of signoff/pending that the sign-off
command judges. The derivative was estimated at an L of 7.13 mm2, over the
specification's 7.0 mm2, and was not built, so neither of its levels has a
verdict. The lock check passed at both levels.

::

    trk_part, make SIGNOFF_OPTIONS=--release signoff
    PASS  gatesim      22 of 22 items passed, 313 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 432 s
    PASS  ir           2 of 2 items passed, 443 s
    PASS  lvs          10 of 10 items passed, 504 s
    PASS  drc          3 of 3 items passed, 535 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

    trk_top, make SIGNOFF_OPTIONS=--release signoff
    PASS  gatesim      24 of 24 items passed, 201 s
    PASS  drc          3 of 3 items passed, 522 s
    PASS  lvs          12 of 12 items passed, 534 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 9.9221e+06 (at most 8.2353e+06)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top (not signed off): 30 passed; failed: goals;
    not applicable: frozen, rebuilt, faults

The kit's extra DRC rules are not run for a release of over 10,000 cells,
and density was not checked by the DRC check, as the run noted.

Own checks
----------

All passed, in this order, on the layouts just built:

=====================  ==================================================================
check                  result
=====================  ==================================================================
floorplan              both levels pass
chains                 3 x 2,302 per partition, 4 x 718 to 719 at the top, 2 lockups,
                       spread 0.00% and 0.14%
STIL                   3 and 16 chains (6,906 and 30,491 cells), structure passes
scan shift             3 and 16 chains of the final netlists, from the chain file
scan capture           13,556 and 59,190 bits equal to the deposited state's capture,
                       256 and 1,792 SRAM read-data bits masked; scan_en a vector late and
                       a reset in capture each fail all 3 chains of the partition
equivalence            both routed netlists proved equal to the RTL
four-state             715 and 597 checks, none unknown, RTL and netlists
skew, flat             clk 0.445 ns slow, 0.200 ns fast, every mode (limit 0.8 ns)
hold cells             0.35% and 1.07% of the cell area (limit 2%)
flat timing            every mode at slow, typ and fast: setup +0.114 ns, hold +0.021 ns
static IR              top 0.45% shift, 0.93% and 0.84% memory test groups; partition
                       0.03% and 0.21% (estimates; shares 1.2% and 0.4%)
TopMetal2 spacing      10 um, no violation of 5 um
=====================  ==================================================================

What changed since release 1.0
------------------------------

No layout, RTL or constraint changed. The bench plans ``workload`` and
``dr6`` by lane and slot, so that they pass at ``LANES`` = 2 to 5, with the
same transfers and figures at 3 (bench cycles 62,532). The TAP's unit bench
checks ``aclk`` as the specification's Resets section asks, and every unit
bench runs in ``make check``. The STIL's capture procedure is simulated on
both final netlists. Each run is pinned to as many cores as it has threads.
``make LANES=2 estimate`` gives the derivative's outline.

Open items
----------

==============================  ===================================================================
item                            figure and cause
==============================  ===================================================================
``l_area``                      8.43 mm2 against 7.0 mm2: four partitions of 1.463 mm2 at 62% in
                                two rows under an aspect of 1.2 and a 15% notch give an L of about
                                5.8 times the partition (runs/area.rst); the 32-channel derivative
                                is estimated at 7.13 mm2 (runs/derivative.rst)
``trk_top:goals:die_area_um2``  9,922,130 um2 against 8,235,300 um2, the same cause
==============================  ===================================================================

Release 1.0
===========

Release 1.0 is commit 1dc6fb4. It was cloned into an empty folder, with
an empty build folder, and ``make signoff`` was run there once: it built
both levels from synthesis to GDS and their hand-off views, ran the
project's own checks, and then the whole sign-off of the partition and of
the top. ``signoff run --release`` followed at each level in the same
checkout. The layouts equal those recorded before (DEF and GDS of both
levels byte for byte), so the figures equal those of runs/signoff.csv, which
the record check confirmed at both levels. The release runs noted that the
kit's extra DRC rules are not run for a release of over 10,000 cells.

Verdicts
--------

==========  ======================================  =========================================
level       make signoff (whole run)                ``signoff run --release``
==========  ======================================  =========================================
trk_part    SIGNOFF PASS, 29 checks                 SIGNOFF PASS, 29 checks
trk_top     SIGNOFF OPEN, 29 checks pass, goals     SIGNOFF FAIL, 29 checks pass, goals fail
            open                                    (nothing may be open in a release)
==========  ======================================  =========================================

The partition is signed off and released. The top is not: its bounding box
misses the outline goal, the one item of signoff/pending that the sign-off
command judges. The lock check is not applicable in a clone outside the
project's workspace, which has no locked copy beside it; it passed in the
workspace's runs of both levels (29301ef, 606e17e).

::

    trk_part, make signoff
    PASS  slack        78 of 78 items passed, 140 s
    PASS  gatesim      22 of 22 items passed, 291 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  lvs          10 of 10 items passed, 470 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

    trk_top, make signoff
    PASS  slack        87 of 87 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  ir           2 of 2 items passed, 418 s
    PASS  lvs          12 of 12 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 837 s
    PASS  drc          3 of 3 items passed, 856 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 9.9221e+06 (at most 8.2353e+06)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN trk_top (not signed off): 29 passed; open: goals

    trk_top, signoff run --release
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL trk_top (not signed off): 29 passed; failed: goals

Own checks
----------

All passed, in this order, on the layouts just built:

=====================  ==================================================================
check                  result
=====================  ==================================================================
floorplan              both levels pass (utilization, keep-outs, pin sides, macro
                       orientation, layers)
chains                 3 x 2,302 per partition, 4 x 718 to 719 at the top, 2 lockups,
                       spread 0.00% and 0.14%
STIL                   3 and 16 chains (6,906 and 30,491 cells), structure passes
scan shift             3 and 16 chains of the final netlists, from the chain file
equivalence            both routed netlists proved equal to the RTL
four-state             715 and 597 checks, none unknown, RTL and netlists
skew, flat             clk 0.445 ns slow, 0.200 ns fast, every mode (limit 0.8 ns)
hold cells             0.35% and 1.07% of the cell area (limit 2%)
flat timing            every mode at slow, typ and fast: setup +0.114 ns, hold +0.021 ns
static IR              top 0.45% shift, 0.93% and 0.84% memory test groups; partition
                       0.03% and 0.21% (estimates; shares 1.2% and 0.4%)
TopMetal2 spacing      10 um, no violation of 5 um
=====================  ==================================================================

Open items
----------

==============================  ===================================================================
item                            figure and cause
==============================  ===================================================================
``l_area``                      8.43 mm2 against 7.0 mm2: four partitions of 1.463 mm2 at 62% in
                                two rows under an aspect of 1.2 and a 15% notch give an L of about
                                5.8 times the partition (runs/area.rst)
``trk_top:goals:die_area_um2``  9,922,130 um2 against 8,235,300 um2, the same cause
==============================  ===================================================================

The top is therefore not signed off; every other check of both levels
passes.
