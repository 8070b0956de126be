Sign-off runs of release 3.0
============================

Excerpts of the release runs of commit 021c99b, made from a clean clone
beside the workspace with an empty build folder: ``make LANES=2
SIGNOFF_OPTIONS=--release signoff`` and then ``make
SIGNOFF_OPTIONS=--release signoff`` (runs/release.rst, Release 3.0). Each
excerpt is the check lines and the verdict as the command printed them,
copied from its output, with the build folder written as ``build/``; notes
are left out, but for the one reason that the open goal gives.

32 channels (LANES = 2)
-----------------------

::

    signoff 1.6d: trk_part-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_part
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  bench        14 of 14 items passed, 46 s
    PASS  macros       7 of 7 items passed, 50 s
    PASS  crossings    10 of 10 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  corners      18 of 18 items passed, 63 s
    PASS  electrical   37 of 37 items passed, 69 s
    PASS  slack        78 of 78 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  exceptions   3 of 3 items passed, 109 s
    PASS  clocks       20 of 20 items passed, 109 s
    PASS  constrained  33 of 33 items passed, 109 s
    PASS  sdc          38 of 38 items passed, 110 s
    PASS  gatesim      22 of 22 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  power        3 of 3 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 265 s
    PASS  lvs          10 of 10 items passed, 289 s
    PASS  drc          3 of 3 items passed, 300 s
    PASS  ir           2 of 2 items passed, 301 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff 1.6d: trk_top-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  placement    3 of 3 items passed, 5 s
    PASS  structure    7 of 7 items passed, 10 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  corners      18 of 18 items passed, 59 s
    PASS  electrical   37 of 37 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  crossings    16 of 16 items passed, 63 s
    PASS  slack        87 of 87 items passed, 63 s
    PASS  clocks       35 of 35 items passed, 89 s
    PASS  constrained  33 of 33 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 90 s
    PASS  sdc          39 of 39 items passed, 91 s
    PASS  gatesim      24 of 24 items passed, 142 s
    PASS  macros       15 of 15 items passed, 142 s
    PASS  coverage     5 of 5 items passed, 153 s
    PASS  power        4 of 4 items passed, 187 s
    PASS  ir           2 of 2 items passed, 275 s
    PASS  routing      6 of 6 items passed, 278 s
    PASS  rtl          6 of 6 items passed, 337 s
    PASS  lvs          12 of 12 items passed, 392 s
    PASS  drc          3 of 3 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 57 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top-lanes2: 32 passed; not applicable: frozen, rebuilt

::

    signoff 1.6d: trk_top_revision_b-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top_revision_b
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  corners      18 of 18 items passed, 69 s
    PASS  electrical   37 of 37 items passed, 71 s
    PASS  slack        87 of 87 items passed, 74 s
    PASS  crossings    16 of 16 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  constrained  33 of 33 items passed, 100 s
    PASS  clocks       35 of 35 items passed, 100 s
    PASS  exceptions   3 of 3 items passed, 100 s
    PASS  sdc          39 of 39 items passed, 102 s
    PASS  frozen       7 of 7 items passed, 113 s
    PASS  macros       15 of 15 items passed, 170 s
    PASS  gatesim      24 of 24 items passed, 172 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  power        4 of 4 items passed, 207 s
    PASS  coverage     5 of 5 items passed, 218 s
    PASS  ir           2 of 2 items passed, 298 s
    PASS  routing      6 of 6 items passed, 323 s
    PASS  rtl          6 of 6 items passed, 354 s
    PASS  lvs          12 of 12 items passed, 410 s
    PASS  drc          3 of 3 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 141 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top_revision_b-lanes2: 33 passed; not applicable: rebuilt

::

    signoff 1.6d: trk_top_revision_c-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top_revision_c
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  corners      18 of 18 items passed, 75 s
    PASS  electrical   37 of 37 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  crossings    16 of 16 items passed, 79 s
    PASS  slack        87 of 87 items passed, 79 s
    PASS  clocks       35 of 35 items passed, 114 s
    PASS  exceptions   3 of 3 items passed, 114 s
    PASS  constrained  33 of 33 items passed, 114 s
    PASS  sdc          39 of 39 items passed, 120 s
    PASS  frozen       6 of 6 items passed, 127 s
    PASS  macros       15 of 15 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 185 s
    PASS  power        4 of 4 items passed, 230 s
    PASS  coverage     5 of 5 items passed, 315 s
    PASS  ir           2 of 2 items passed, 316 s
    PASS  routing      6 of 6 items passed, 355 s
    PASS  rtl          6 of 6 items passed, 386 s
    PASS  drc          3 of 3 items passed, 442 s
    PASS  lvs          12 of 12 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 541 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 155 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top_revision_c-lanes2: 33 passed; not applicable: rebuilt

48 channels (LANES = 3)
-----------------------

::

    signoff 1.6d: trk_part-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_part
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  bench        14 of 14 items passed, 58 s
    PASS  macros       7 of 7 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  crossings    10 of 10 items passed, 88 s
    PASS  corners      18 of 18 items passed, 90 s
    PASS  electrical   37 of 37 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  slack        78 of 78 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  exceptions   3 of 3 items passed, 179 s
    PASS  constrained  33 of 33 items passed, 181 s
    PASS  clocks       20 of 20 items passed, 181 s
    PASS  sdc          38 of 38 items passed, 182 s
    PASS  gatesim      22 of 22 items passed, 307 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 316 s
    PASS  power        3 of 3 items passed, 369 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 431 s
    PASS  lvs          10 of 10 items passed, 470 s
    PASS  drc          3 of 3 items passed, 478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff 1.6d: trk_top-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  corners      18 of 18 items passed, 88 s
    PASS  electrical   37 of 37 items passed, 90 s
    PASS  slack        87 of 87 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  crossings    16 of 16 items passed, 104 s
    PASS  clocks       35 of 35 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 139 s
    PASS  constrained  33 of 33 items passed, 139 s
    PASS  macros       15 of 15 items passed, 144 s
    PASS  sdc          39 of 39 items passed, 145 s
    PASS  gatesim      24 of 24 items passed, 211 s
    PASS  coverage     5 of 5 items passed, 215 s
    PASS  power        4 of 4 items passed, 223 s
    PASS  ir           2 of 2 items passed, 277 s
    PASS  routing      6 of 6 items passed, 429 s
    PASS  rtl          6 of 6 items passed, 465 s
    PASS  drc          3 of 3 items passed, 541 s
    PASS  lvs          12 of 12 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2 (bounding box 3,433.92 x 2,808.54 um), the box of the 8.20 mm2 L of LANES = 3 above, for the same cause]
    PASS  faults       1 of 1 items passed, 79 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top-lanes3 (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

::

    signoff 1.6d: trk_top_revision_b-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_top_revision_b
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  corners      18 of 18 items passed, 110 s
    PASS  electrical   37 of 37 items passed, 112 s
    PASS  slack        87 of 87 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  crossings    16 of 16 items passed, 131 s
    PASS  clocks       35 of 35 items passed, 154 s
    PASS  constrained  33 of 33 items passed, 154 s
    PASS  exceptions   3 of 3 items passed, 157 s
    PASS  sdc          39 of 39 items passed, 162 s
    PASS  frozen       7 of 7 items passed, 173 s
    PASS  macros       15 of 15 items passed, 184 s
    PASS  gatesim      24 of 24 items passed, 242 s
    PASS  power        4 of 4 items passed, 253 s
    PASS  coverage     5 of 5 items passed, 323 s
    PASS  ir           2 of 2 items passed, 328 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  rtl          6 of 6 items passed, 504 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  lvs          12 of 12 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2: revision B is an ECO on the 48-channel top above, whose outline it keeps, for the same cause]
    PASS  faults       10 of 10 items passed, 183 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top_revision_b-lanes3 (not signed off): 32 passed; failed: goals; not applicable: rebuilt

::

    signoff 1.6d: trk_top_revision_c-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_top_revision_c
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  corners      18 of 18 items passed, 83 s
    PASS  electrical   37 of 37 items passed, 84 s
    PASS  slack        87 of 87 items passed, 88 s
    PASS  crossings    16 of 16 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  clocks       35 of 35 items passed, 119 s
    PASS  constrained  33 of 33 items passed, 119 s
    PASS  exceptions   3 of 3 items passed, 120 s
    PASS  sdc          39 of 39 items passed, 123 s
    PASS  frozen       6 of 6 items passed, 138 s
    PASS  macros       15 of 15 items passed, 196 s
    PASS  gatesim      24 of 24 items passed, 213 s
    PASS  design       14 of 14 items passed, 214 s
    PASS  power        4 of 4 items passed, 252 s
    PASS  ir           2 of 2 items passed, 342 s
    PASS  coverage     5 of 5 items passed, 389 s
    PASS  routing      6 of 6 items passed, 394 s
    PASS  rtl          6 of 6 items passed, 459 s
    PASS  lvs          12 of 12 items passed, 497 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2: revision C is a metal-only ECO on the 48-channel revision B above, whose outline it keeps, for the same cause]
    PASS  faults       10 of 10 items passed, 224 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top_revision_c-lanes3 (not signed off): 32 passed; failed: goals; not applicable: rebuilt
