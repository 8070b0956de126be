Sign-off runs of release 2.1
============================

Excerpts of the release runs of commit 4714488, made from a clean clone
beside the workspace with an empty build folder: ``make LANES=2
SIGNOFF_OPTIONS=--release signoff`` and then ``make
SIGNOFF_OPTIONS=--release signoff`` (runs/release.rst, Release 2.1). Each
excerpt is the check lines and the verdict as the command printed them;
notes are left out, but for the one reason that the open goal gives.

32 channels (LANES = 2)
-----------------------

::

    signoff 1.6d: trk_part-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_part
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  bench        14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  macros       7 of 7 items passed, 79 s
    PASS  crossings    10 of 10 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   37 of 37 items passed, 106 s
    PASS  corners      18 of 18 items passed, 108 s
    PASS  slack        78 of 78 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  exceptions   3 of 3 items passed, 207 s
    PASS  clocks       20 of 20 items passed, 218 s
    PASS  constrained  33 of 33 items passed, 218 s
    PASS  sdc          38 of 38 items passed, 238 s
    PASS  gatesim      22 of 22 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 277 s
    PASS  routing      6 of 6 items passed, 297 s
    PASS  power        3 of 3 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  ir           2 of 2 items passed, 411 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  drc          3 of 3 items passed, 431 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff 1.6d: trk_top-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  corners      18 of 18 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  electrical   37 of 37 items passed, 91 s
    PASS  slack        87 of 87 items passed, 94 s
    PASS  crossings    16 of 16 items passed, 102 s
    PASS  clocks       35 of 35 items passed, 133 s
    PASS  macros       15 of 15 items passed, 133 s
    PASS  constrained  33 of 33 items passed, 133 s
    PASS  exceptions   3 of 3 items passed, 133 s
    PASS  sdc          39 of 39 items passed, 135 s
    PASS  coverage     5 of 5 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  power        4 of 4 items passed, 266 s
    PASS  routing      6 of 6 items passed, 293 s
    PASS  ir           2 of 2 items passed, 409 s
    PASS  rtl          6 of 6 items passed, 468 s
    PASS  lvs          12 of 12 items passed, 570 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 88 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top-lanes2: 32 passed; not applicable: frozen, rebuilt

48 channels (LANES = 3)
-----------------------

::

    signoff 1.6d: trk_part-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_part
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  macros       7 of 7 items passed, 92 s
    PASS  bench        14 of 14 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  crossings    10 of 10 items passed, 107 s
    PASS  electrical   37 of 37 items passed, 109 s
    PASS  corners      18 of 18 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  slack        78 of 78 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 224 s
    PASS  clocks       20 of 20 items passed, 226 s
    PASS  constrained  33 of 33 items passed, 226 s
    PASS  sdc          38 of 38 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 387 s
    PASS  gatesim      22 of 22 items passed, 395 s
    PASS  routing      6 of 6 items passed, 435 s
    PASS  power        3 of 3 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  ir           2 of 2 items passed, 548 s
    PASS  lvs          10 of 10 items passed, 577 s
    PASS  drc          3 of 3 items passed, 607 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff 1.6d: trk_top-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 5 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   37 of 37 items passed, 113 s
    PASS  corners      18 of 18 items passed, 114 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  slack        87 of 87 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  crossings    16 of 16 items passed, 137 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  clocks       35 of 35 items passed, 176 s
    PASS  macros       15 of 15 items passed, 176 s
    PASS  constrained  33 of 33 items passed, 176 s
    PASS  sdc          39 of 39 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 268 s
    PASS  coverage     5 of 5 items passed, 277 s
    PASS  power        4 of 4 items passed, 293 s
    PASS  ir           2 of 2 items passed, 368 s
    PASS  routing      6 of 6 items passed, 529 s
    PASS  rtl          6 of 6 items passed, 617 s
    PASS  lvs          12 of 12 items passed, 725 s
    PASS  drc          3 of 3 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2 (bounding box 3,433.92 x 2,808.54 um), the box of the 8.20 mm2 L of LANES = 3 above, for the same cause]
    PASS  faults       1 of 1 items passed, 109 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top-lanes3 (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

