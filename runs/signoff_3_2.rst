Sign-off runs of release 3.2
============================

Excerpts of the release runs of commit e4867db, made from a clean clone
with an empty build folder by ``signoff run signoff/NAME.toml -D
variant=lanesN -D build=BUILD [-D design=...] --release --out
BUILD/signoff/NAME``, one run at a time (runs/release.rst, Release 3.2).
Each excerpt keeps the command's first line, its check lines, the failed
items and the verdict, in its own words and order, with the build folder
written as ``build/``; notes and passed items are left out.

32 channels (LANES = 2)
-----------------------

::

    signoff 1.6d: trk_part-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_part
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  bench        14 of 14 items passed, 42 s
    PASS  crossings    10 of 10 items passed, 44 s
    PASS  macros       7 of 7 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  corners      18 of 18 items passed, 52 s
    PASS  electrical   37 of 37 items passed, 58 s
    PASS  slack        78 of 78 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 69 s
    PASS  clocks       20 of 20 items passed, 95 s
    PASS  constrained  33 of 33 items passed, 95 s
    PASS  exceptions   3 of 3 items passed, 95 s
    PASS  sdc          38 of 38 items passed, 95 s
    PASS  rtl          6 of 6 items passed, 167 s
    PASS  gatesim      22 of 22 items passed, 181 s
    PASS  routing      6 of 6 items passed, 200 s
    PASS  power        3 of 3 items passed, 225 s
    PASS  mutants      2 of 2 items passed, 250 s
    PASS  lvs          10 of 10 items passed, 274 s
    PASS  ir           2 of 2 items passed, 280 s
    PASS  drc          3 of 3 items passed, 287 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trk_part-lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    signoff 1.6d: trk_top-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  placement    3 of 3 items passed, 6 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  crossings    16 of 16 items passed, 69 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 86 s
    PASS  corners      18 of 18 items passed, 98 s
    PASS  electrical   37 of 37 items passed, 99 s
    PASS  slack        87 of 87 items passed, 100 s
    PASS  clocks       35 of 35 items passed, 156 s
    PASS  constrained  33 of 33 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 158 s
    PASS  sdc          39 of 39 items passed, 159 s
    PASS  coverage     5 of 5 items passed, 166 s
    PASS  macros       15 of 15 items passed, 179 s
    PASS  power        4 of 4 items passed, 201 s
    PASS  gatesim      24 of 24 items passed, 204 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  routing      6 of 6 items passed, 347 s
    PASS  rtl          6 of 6 items passed, 410 s
    PASS  lvs          12 of 12 items passed, 441 s
    PASS  drc          3 of 3 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 582 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 53 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top-lanes2: 32 passed; not applicable: frozen, rebuilt

::

    signoff 1.6d: trk_top_revision_b-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top_revision_b
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  placement    3 of 3 items passed, 8 s
    PASS  structure    7 of 7 items passed, 10 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  corners      18 of 18 items passed, 71 s
    PASS  electrical   37 of 37 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    16 of 16 items passed, 76 s
    PASS  slack        87 of 87 items passed, 76 s
    PASS  clocks       35 of 35 items passed, 98 s
    PASS  constrained  33 of 33 items passed, 98 s
    PASS  exceptions   3 of 3 items passed, 100 s
    PASS  sdc          39 of 39 items passed, 100 s
    PASS  frozen       7 of 7 items passed, 104 s
    PASS  macros       15 of 15 items passed, 150 s
    PASS  gatesim      24 of 24 items passed, 194 s
    PASS  coverage     5 of 5 items passed, 209 s
    PASS  power        4 of 4 items passed, 213 s
    PASS  routing      6 of 6 items passed, 318 s
    PASS  ir           2 of 2 items passed, 319 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  lvs          12 of 12 items passed, 402 s
    PASS  drc          3 of 3 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 133 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top_revision_b-lanes2: 33 passed; not applicable: rebuilt

::

    signoff 1.6d: trk_top_revision_c-lanes2 (block, ihp-sg13g2); logs in build/lanes2/signoff/trk_top_revision_c
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 64 s
    PASS  corners      18 of 18 items passed, 69 s
    PASS  electrical   37 of 37 items passed, 69 s
    PASS  crossings    16 of 16 items passed, 70 s
    PASS  slack        87 of 87 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  clocks       35 of 35 items passed, 96 s
    PASS  constrained  33 of 33 items passed, 98 s
    PASS  exceptions   3 of 3 items passed, 99 s
    PASS  sdc          39 of 39 items passed, 99 s
    PASS  frozen       6 of 6 items passed, 101 s
    PASS  macros       15 of 15 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 164 s
    PASS  power        4 of 4 items passed, 198 s
    PASS  coverage     5 of 5 items passed, 205 s
    PASS  ir           2 of 2 items passed, 302 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 357 s
    PASS  lvs          12 of 12 items passed, 396 s
    PASS  drc          3 of 3 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 145 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS trk_top_revision_c-lanes2: 33 passed; not applicable: rebuilt

48 channels (LANES = 3)
-----------------------

::

    signoff 1.6d: trk_part-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_part
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  macros       7 of 7 items passed, 50 s
    PASS  bench        14 of 14 items passed, 52 s
    PASS  crossings    10 of 10 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   37 of 37 items passed, 83 s
    PASS  corners      18 of 18 items passed, 83 s
    PASS  slack        78 of 78 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  exceptions   3 of 3 items passed, 155 s
    PASS  clocks       20 of 20 items passed, 162 s
    PASS  constrained  33 of 33 items passed, 162 s
    PASS  sdc          38 of 38 items passed, 163 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 229 s
    PASS  gatesim      22 of 22 items passed, 230 s
    PASS  power        3 of 3 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 312 s
    PASS  ir           2 of 2 items passed, 315 s
    PASS  lvs          10 of 10 items passed, 338 s
    PASS  drc          3 of 3 items passed, 358 s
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
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  crossings    16 of 16 items passed, 67 s
    PASS  corners      18 of 18 items passed, 68 s
    PASS  electrical   37 of 37 items passed, 70 s
    PASS  slack        87 of 87 items passed, 79 s
    PASS  clocks       35 of 35 items passed, 100 s
    PASS  constrained  33 of 33 items passed, 105 s
    PASS  exceptions   3 of 3 items passed, 107 s
    PASS  sdc          39 of 39 items passed, 109 s
    PASS  gatesim      24 of 24 items passed, 148 s
    PASS  macros       15 of 15 items passed, 151 s
    PASS  coverage     5 of 5 items passed, 161 s
    PASS  power        4 of 4 items passed, 192 s
    PASS  ir           2 of 2 items passed, 260 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 358 s
    PASS  lvs          12 of 12 items passed, 406 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2 (bounding box 3,433.92 x 2,808.54 um), the box of the 8.20 mm2 L of LANES = 3 above, for the same cause]
    PASS  faults       1 of 1 items passed, 56 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top-lanes3 (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

::

    signoff 1.6d: trk_top_revision_b-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_top_revision_b
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  corners      18 of 18 items passed, 70 s
    PASS  crossings    16 of 16 items passed, 71 s
    PASS  electrical   37 of 37 items passed, 73 s
    PASS  slack        87 of 87 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  constrained  33 of 33 items passed, 98 s
    PASS  clocks       35 of 35 items passed, 98 s
    PASS  exceptions   3 of 3 items passed, 100 s
    PASS  sdc          39 of 39 items passed, 100 s
    PASS  frozen       7 of 7 items passed, 100 s
    PASS  gatesim      24 of 24 items passed, 165 s
    PASS  macros       15 of 15 items passed, 168 s
    PASS  power        4 of 4 items passed, 200 s
    PASS  coverage     5 of 5 items passed, 210 s
    PASS  ir           2 of 2 items passed, 251 s
    PASS  routing      6 of 6 items passed, 329 s
    PASS  rtl          6 of 6 items passed, 357 s
    PASS  lvs          12 of 12 items passed, 412 s
    PASS  drc          3 of 3 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 608 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2: revision B is an ECO on the 48-channel top above, whose outline it keeps, for the same cause]
    PASS  faults       10 of 10 items passed, 148 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top_revision_b-lanes3 (not signed off): 32 passed; failed: goals; not applicable: rebuilt

::

    signoff 1.6d: trk_top_revision_c-lanes3 (block, ihp-sg13g2); logs in build/signoff/trk_top_revision_c
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  corners      18 of 18 items passed, 71 s
    PASS  electrical   37 of 37 items passed, 72 s
    PASS  crossings    16 of 16 items passed, 73 s
    PASS  slack        87 of 87 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  clocks       35 of 35 items passed, 100 s
    PASS  constrained  33 of 33 items passed, 100 s
    PASS  exceptions   3 of 3 items passed, 101 s
    PASS  frozen       6 of 6 items passed, 102 s
    PASS  sdc          39 of 39 items passed, 103 s
    PASS  macros       15 of 15 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 172 s
    PASS  power        4 of 4 items passed, 205 s
    PASS  ir           2 of 2 items passed, 287 s
    PASS  coverage     5 of 5 items passed, 326 s
    PASS  routing      6 of 6 items passed, 329 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  lvs          12 of 12 items passed, 417 s
    PASS  drc          3 of 3 items passed, 423 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2: revision C is a metal-only ECO on the 48-channel revision B above, whose outline it keeps, for the same cause]
    PASS  faults       10 of 10 items passed, 161 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL trk_top_revision_c-lanes3 (not signed off): 32 passed; failed: goals; not applicable: rebuilt
