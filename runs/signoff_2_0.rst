Sign-off runs of release 2.0's layouts
=======================================

Excerpts of the whole sign-off runs made in the workspace with
``SIGNOFF_OPTIONS=--record``, with ``make signoff`` on commit d14431f and ``make
LANES=2 signoff`` on 11f3617, which changes no build input, and wrote the
configurations' rows of runs/signoff.csv.
Each excerpt is the check lines and the verdict as the command printed them;
notes are left out.

48 channels (LANES = 3)
-----------------------

::

    signoff 1.6d: trk_part-lanes3 (block, ihp-sg13g2); logs in /var/cache/trk/build/signoff/trk_part
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  macros       7 of 7 items passed, 87 s
    PASS  bench        14 of 14 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  crossings    10 of 10 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   37 of 37 items passed, 132 s
    PASS  corners      18 of 18 items passed, 140 s
    PASS  slack        78 of 78 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  exceptions   3 of 3 items passed, 228 s
    PASS  clocks       20 of 20 items passed, 229 s
    PASS  constrained  33 of 33 items passed, 229 s
    PASS  sdc          38 of 38 items passed, 230 s
    PASS  routing      6 of 6 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 370 s
    PASS  gatesim      22 of 22 items passed, 385 s
    PASS  power        3 of 3 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 507 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  lvs          10 of 10 items passed, 566 s
    PASS  drc          3 of 3 items passed, 1300 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trk_part-lanes3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    signoff 1.6d: trk_top-lanes3 (block, ihp-sg13g2); logs in /var/cache/trk/build/signoff/trk_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  electrical   37 of 37 items passed, 111 s
    PASS  corners      18 of 18 items passed, 112 s
    PASS  slack        87 of 87 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  crossings    16 of 16 items passed, 133 s
    PASS  clocks       35 of 35 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 162 s
    PASS  constrained  33 of 33 items passed, 162 s
    PASS  sdc          39 of 39 items passed, 169 s
    PASS  macros       15 of 15 items passed, 171 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  coverage     5 of 5 items passed, 276 s
    PASS  power        4 of 4 items passed, 346 s
    PASS  routing      6 of 6 items passed, 374 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  rtl          6 of 6 items passed, 614 s
    PASS  lvs          12 of 12 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1115 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.6443e+06 (at most 8.2353e+06) [open: 9,644,302 um2 against 8,235,300 um2 (boundin
    ERROR faults       0 of 1 items passed, 47 s
            error tag_at_last_stage: bench does not run without the fault either
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL trk_top-lanes3 (not signed off): 29 passed; failed: faults; open: goals; not applicable: frozen, 


32 channels (LANES = 2)
-----------------------

::

    signoff 1.6d: trk_part-lanes2 (block, ihp-sg13g2); logs in /var/cache/trk/build/lanes2/signoff/trk_part
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  bench        14 of 14 items passed, 84 s
    PASS  macros       7 of 7 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  crossings    10 of 10 items passed, 119 s
    PASS  corners      18 of 18 items passed, 128 s
    PASS  electrical   37 of 37 items passed, 128 s
    PASS  slack        78 of 78 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 238 s
    PASS  constrained  33 of 33 items passed, 239 s
    PASS  clocks       20 of 20 items passed, 239 s
    PASS  sdc          38 of 38 items passed, 257 s
    PASS  routing      6 of 6 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  gatesim      22 of 22 items passed, 326 s
    PASS  power        3 of 3 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  lvs          10 of 10 items passed, 480 s
    PASS  drc          3 of 3 items passed, 969 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trk_part-lanes2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    signoff 1.6d: trk_top-lanes2 (block, ihp-sg13g2); logs in /var/cache/trk/build/lanes2/signoff/trk_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  corners      18 of 18 items passed, 100 s
    PASS  electrical   37 of 37 items passed, 103 s
    PASS  crossings    16 of 16 items passed, 104 s
    PASS  slack        87 of 87 items passed, 106 s
    PASS  constrained  33 of 33 items passed, 144 s
    PASS  clocks       35 of 35 items passed, 144 s
    PASS  exceptions   3 of 3 items passed, 144 s
    PASS  macros       15 of 15 items passed, 154 s
    PASS  sdc          39 of 39 items passed, 161 s
    PASS  coverage     5 of 5 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 217 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  routing      6 of 6 items passed, 296 s
    PASS  ir           2 of 2 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 496 s
    PASS  lvs          12 of 12 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  drc          3 of 3 items passed, 899 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 89 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trk_top-lanes2: 31 passed; not applicable: frozen, rebuilt, record


In the 48-channel top's run the faults check could not run: the disk was
full when the command copied the project to plant the fault, so the copy's
bench did not build (``bench does not run without the fault either``).
After old build folders were removed, ``--only faults`` on the same layouts
passed (1 of 1, 113 s). The release runs repeat every check (runs/release.rst).
